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

# no pointer or toggle of a side moves at the first edge of that side's own reset, in each user of domain_flush
FIRST_EDGE_DIR = $(BUILD_DIR)/checks/first_edge
first_edge_units = rtl/rx_fifo.v rtl/tx_fifo.v rtl/reg_port.v rtl/csr_block.v rtl/sync_cell.v rtl/clock_gate.v
first_edge_cells = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: first-edge first-edge-bad
first-edge:
	@mkdir -p $(FIRST_EDGE_DIR)
	iverilog -g2012 -s first_edge_tb -o $(FIRST_EDGE_DIR)/bench.vvp tb/first_edge_tb.v rtl/domain_flush.v \
	  $(first_edge_units) $(first_edge_cells)
	vvp -n $(FIRST_EDGE_DIR)/bench.vvp | tee $(FIRST_EDGE_DIR)/run.log
	grep -E "^FIRST EDGE (PASS|FAIL)" $(FIRST_EDGE_DIR)/run.log | tail -n 1 | grep -q "^FIRST EDGE PASS"

# the same bench on the flush whose run ignores the own reset, which must fail in all six cases
first-edge-bad:
	@mkdir -p $(FIRST_EDGE_DIR)
	iverilog -g2012 -s first_edge_tb -o $(FIRST_EDGE_DIR)/bad.vvp tb/first_edge_tb.v tests/cases/domain_flush_unmended.v \
	  $(first_edge_units) $(first_edge_cells)
	vvp -n $(FIRST_EDGE_DIR)/bad.vvp | tee $(FIRST_EDGE_DIR)/bad.log
	grep -E "^FIRST EDGE (PASS|FAIL)" $(FIRST_EDGE_DIR)/bad.log | tail -n 1 | grep -q "^FIRST EDGE FAIL: 6 of six cases"
	@echo "first-edge-bad: the bench failed in all six cases"

# SLVT cells against all standard cells, for each level and for the whole block, against the leakage budget's 25%
SLVT_STAGE ?= 6_final
SLVT_FRONT_END_DB ?= $(BUILD_DIR)/front_end/$(SLVT_STAGE).odb
SLVT_BANK_SLICE_DB ?= $(BUILD_DIR)/bank_slice/$(SLVT_STAGE).odb
SLVT_LAB_TOP_DB ?= $(BUILD_DIR)/lab_top/$(SLVT_STAGE).odb

.PHONY: slvt-share slvt-share-bad
slvt-share:
	@mkdir -p $(BUILD_DIR)/checks
	FRONT_END_DB=$(SLVT_FRONT_END_DB) BANK_SLICE_DB=$(SLVT_BANK_SLICE_DB) LAB_TOP_DB=$(SLVT_LAB_TOP_DB) \
	  $(OPENROAD) scripts/slvt_share.tcl | tee $(BUILD_DIR)/checks/slvt_share.log

# the placed bank_slice with every second cell swapped to SLVT, beside the placed front_end and top
slvt_bad = $(BUILD_DIR)/bank_slice/checks/bad_slvt
slvt-share-bad:
	@mkdir -p $(slvt_bad)
	PLACED_DB=$(BUILD_DIR)/bank_slice/3_3_place.odb BAD_DB=$(slvt_bad)/3_3_place.odb \
	  $(OPENROAD) scripts/make_bad_slvt.tcl > $(slvt_bad)/make_bad.log 2>&1
	! FRONT_END_DB=$(BUILD_DIR)/front_end/3_2_scan_stitch.odb BANK_SLICE_DB=$(slvt_bad)/3_3_place.odb \
	  LAB_TOP_DB=$(BUILD_DIR)/lab_top/3_3_place.odb $(OPENROAD) scripts/slvt_share.tcl > $(slvt_bad)/slvt_share.log 2>&1
	grep -q "^FAIL bank_slice" $(slvt_bad)/slvt_share.log
	grep -q "^SLVT FAIL" $(slvt_bad)/slvt_share.log
	@echo "slvt-share-bad: the check failed on the swapped bank_slice"
