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
