CHECK_STAGE ?= 3_3_place
CHECK_CELLS = $(BUILD_DIR)/checks/asap7_cells.v
LAB_TOP_CHAIN_CLOCKS = rx_clk,tx_clk,mgmt_clk,core_clk,core_clk,core_clk,core_clk,core_clk,core_clk

.PHONY: xcheck-rtl

$(CHECK_CELLS): scripts/scan_shift.py
	@mkdir -p $(@D)
	python3 scripts/scan_shift.py --write-cells $@

xcheck-rtl:
	XCHECK_DIR=$(BUILD_DIR)/checks scripts/xcheck.sh rtl

# the synthesized netlist is used as it is, any later stage is written from its database
check_netlist = $(if $(filter 1_synth,$(CHECK_STAGE)),$(BUILD_DIR)/$(1)/1_synth.v,$(BUILD_DIR)/$(1)/checks/$(CHECK_STAGE).v)
level_netlists = $(call check_netlist,$(1)) $(if $(filter lab_top,$(1)),$(foreach partition,$(PARTITIONS),$(call check_netlist,$(partition))))

define check_rules
$(BUILD_DIR)/$(1)/checks/$(CHECK_STAGE).v: $(BUILD_DIR)/$(1)/$(CHECK_STAGE).odb
	@mkdir -p $$(@D)
	$(OPENROAD) -log $$(@D)/write_netlist.log <(echo "read_db $$<; write_verilog $$@") > /dev/null

.PHONY: xcheck-$(1) scan-shift-$(1)
xcheck-$(1): $(call level_netlists,$(1)) $(CHECK_CELLS)
	XCHECK_DIR=$(BUILD_DIR)/$(1)/checks CELL_MODELS=$(CHECK_CELLS) scripts/xcheck.sh $(1) $(call level_netlists,$(1))

scan-shift-$(1): $(call level_netlists,$(1)) $(CHECK_CELLS)
	python3 scripts/scan_shift.py --top $(1) $(foreach netlist,$(call level_netlists,$(1)),--netlist $(netlist)) \
	  --cells $(CHECK_CELLS) $(foreach model,$(wildcard models/*.v) tb/xcheck_phy.v,--models $(model)) \
	  --clocks $(if $(filter lab_top,$(1)),$(LAB_TOP_CHAIN_CLOCKS),core_clk) --work $(BUILD_DIR)/$(1)/checks/scan_shift
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# planted faults in the bank_slice netlist, each of which its check must find
BAD_DIR = $(BUILD_DIR)/bank_slice/checks/bad

.PHONY: scan-shift-bad xcheck-bad

# the scan input of the 1000th flop in file order is tied low, which cuts its chain there
$(BAD_DIR)/scan_cut.v: $(call check_netlist,bank_slice)
	@mkdir -p $(@D)
	awk '/\.SI\(/ && ++links == 1000 { sub(/\.SI\([^)]*\)/, ".SI(1\047b0)") } 1; END { exit links < 1000 }' $< > $@

scan-shift-bad: $(BAD_DIR)/scan_cut.v $(CHECK_CELLS)
	! python3 scripts/scan_shift.py --top bank_slice --netlist $< --cells $(CHECK_CELLS) \
	  $(foreach model,$(wildcard models/*.v),--models $(model)) --clocks core_clk --extra 20 \
	  --work $(BAD_DIR)/scan_shift | tee $(BAD_DIR)/scan_shift.log
	grep -q "broken after" $(BAD_DIR)/scan_shift.log
	grep -q "bits wrong" $(BAD_DIR)/scan_shift.log

# the register behind the credit output loads an unknown value in every cycle
$(BAD_DIR)/credit_unknown.v: $(call check_netlist,bank_slice)
	@mkdir -p $(@D)
	awk '/ \\credit\$$_/ { flop = 1 } flop && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1\047bx)"); flop = 0; edits++ } 1; END { exit edits != 1 }' $< > $@

xcheck-bad: $(BAD_DIR)/credit_unknown.v $(CHECK_CELLS)
	! XCHECK_DIR=$(BAD_DIR) CELL_MODELS=$(CHECK_CELLS) scripts/xcheck.sh bank_slice $<
	grep -q "u_bank0/controls unknown" $(BAD_DIR)/xcheck_bank_slice/run.log
