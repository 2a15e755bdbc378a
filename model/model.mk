# keep the including makefile's default goal
model_default_goal := $(.DEFAULT_GOAL)

MODEL_SOURCES := model/murphi/lab_messages.m model/murphi/lab_dispatch.m
MODEL_BUILD ?= $(or $(BUILD_DIR),build)/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

MODEL_LOGS := $(patsubst model/murphi/%.m,$(MODEL_BUILD)/%.log,$(MODEL_SOURCES))

.PHONY: model model-tools
model: $(MODEL_LOGS)
	@grep -H -E "^[[:space:]]+[0-9]+ states|cover " $(MODEL_LOGS)

model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }
	@command -v $(MODEL_CC) >/dev/null 2>&1 || { echo "model: C compiler $(MODEL_CC) not found" >&2; exit 1; }

$(MODEL_BUILD)/%.c: model/murphi/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

# -march=native is left out on purpose, because gcc 12.2 miscompiles under it
$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a checker that runs past the limit counts as a failure
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	timeout $(MODEL_TIME_LIMIT) $< > $@.run 2>&1 || { tail -n 60 $@.run; echo "model: $* failed or ran past $(MODEL_TIME_LIMIT) s" >&2; exit 1; }
	@grep -q "No error found" $@.run || { tail -n 60 $@.run; exit 1; }
	@mv $@.run $@

.DEFAULT_GOAL := $(model_default_goal)
