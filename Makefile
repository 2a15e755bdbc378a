SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export NUM_THREADS ?= 8
export BUILD_DIR ?= build
export RTL_DIR ?= rtl
PYTHON_EXE ?= python3

# the partitions' views come from their routed databases; CI places the top on views of the placed ones
VIEW_STAGE ?= 6_final

PARTITIONS := front_end bank_slice
LEVELS := $(PARTITIONS) lab_top
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -threads $(NUM_THREADS) -exit

RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
PHY_VIEWS = $(sort $(wildcard views/serdes_*))

-include model/model.mk

.PHONY: all ci place ci-flow check-floorplan check-floorplan-bad check-floorplan-lanes-bad size-front_end clean-flow FORCE
all: place
place: $(foreach level,$(LEVELS),place-$(level))

# a stage reruns when the content of its inputs changes. Each input list is hashed into a stamp that is rewritten
# only when the hash differs, and each generated checkpoint gets a stamp of its own content in the same way.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

# $(1) level, $(2) stage, $(3) script, $(4) checkpoint, $(5) upstream checkpoint, $(6) other inputs, $(7) tool
define stage_rules
$(BUILD_DIR)/$(1)/hash/$(2).inputs: FORCE $(6)
	$$(call content_stamp,$(3) flow/common.tcl flow/levels/$(1).tcl constraints/$(1).sdc $(6))

$(BUILD_DIR)/$(1)/$(4): $(BUILD_DIR)/$(1)/hash/$(2).inputs $(if $(5),$(BUILD_DIR)/$(1)/hash/$(5).content)
	@mkdir -p $(BUILD_DIR)/$(1)/logs $(BUILD_DIR)/$(1)/reports
	LEVEL=$(1) $(7) $(BUILD_DIR)/$(1)/logs/$(2).log $(3) > /dev/null
	@! grep -E "WARNING STA-[0-9]+.* not found" $(BUILD_DIR)/$(1)/logs/$(2).log

$(BUILD_DIR)/$(1)/hash/$(4).content: $(BUILD_DIR)/$(1)/$(4)
	$$(call content_stamp,$$<)
endef

partition_views = $(foreach partition,$(PARTITIONS),$(BUILD_DIR)/$(partition)/views/$(partition).lef $(foreach corner,ss ff,$(BUILD_DIR)/$(partition)/views/$(partition)_$(corner).lib) $(BUILD_DIR)/$(partition)/views/$(partition)_ss_insertion.txt)
phy_inputs = $(if $(filter lab_top,$(1)),$(PHY_VIEWS))
# the trim stage places each partition's registers at FF by the mean insertion written beside its FF view
partition_ff_insertion = $(foreach partition,$(PARTITIONS),$(BUILD_DIR)/$(partition)/views/$(partition)_ff_insertion.txt)
# the top's timing stages read the partitions' Liberty views too, so a new view reruns them even where the
# floorplan comes out the same
top_inputs = $(if $(filter lab_top,$(1)),$(PHY_VIEWS) $(partition_views))
cell_gds = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
block_gds = $(if $(filter lab_top,$(1)),$(foreach partition,$(PARTITIONS),$(BUILD_DIR)/$(partition)/6_final.gds))
KLAYOUT ?= klayout
macro_lefs = $(foreach macro,fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
PHY_LEFS = views/serdes_rx_phy.lef views/serdes_tx_phy.lef
RUN_NAME ?=
run_yosys = $(YOSYS) -q -l
run_openroad = $(OPENROAD) -log

define level_rules
$(call stage_rules,$(1),synth,flow/synth.tcl,1_synth.v,,$(RTL_FILES) $(call phy_inputs,$(1)),$(run_yosys))
$(call stage_rules,$(1),floorplan,flow/floorplan.tcl,2_1_floorplan.odb,1_synth.v,$(call top_inputs,$(1)),$(run_openroad))
$(call stage_rules,$(1),scan_swap,flow/scan_swap.tcl,2_2_scan_swap.odb,2_1_floorplan.odb,,$(run_openroad))
$(call stage_rules,$(1),pdn,flow/pdn.tcl,2_3_pdn.odb,2_2_scan_swap.odb,,$(run_openroad))
$(call stage_rules,$(1),global_place,flow/global_place.tcl,3_1_global_place.odb,2_3_pdn.odb,$(call top_inputs,$(1)),$(run_openroad))
$(call stage_rules,$(1),scan_stitch,flow/scan_stitch.tcl,3_2_scan_stitch.odb,3_1_global_place.odb,flow/scan_trace.tcl,$(run_openroad))
$(call stage_rules,$(1),place,flow/place.tcl,3_3_place.odb,3_2_scan_stitch.odb,$(call top_inputs,$(1)),$(run_openroad))
$(call stage_rules,$(1),cts,flow/cts.tcl,4_1_cts.odb,3_3_place.odb,$(if $(filter lab_top,$(1)),flow/clock_trunk.tcl) $(call top_inputs,$(1)),$(run_openroad))
$(call stage_rules,$(1),route,flow/route.tcl,5_2_route.odb,4_1_cts.odb,$(call top_inputs,$(1)),$(run_openroad))
$(if $(filter lab_top,$(1)),$(call stage_rules,$(1),extract,flow/extract.tcl,5_2_route.spef,5_2_route.odb,,$(run_openroad)))
$(call stage_rules,$(1),eco,$(if $(filter lab_top,$(1)),flow/eco_top.tcl,flow/eco.tcl),5_3_eco.odb,5_2_route.odb,$(if $(filter lab_top,$(1)),$(BUILD_DIR)/$(1)/5_2_route.spef flow/clock_late.tcl) $(call top_inputs,$(1)),$(run_openroad))
# the top's second ECO round, on the first round's routed result and its own extraction
$(if $(filter lab_top,$(1)),$(call stage_rules,$(1),extract_eco,flow/extract.tcl,5_3_eco.spef,5_3_eco.odb,,ECO_INPUT=5_3_eco $(run_openroad)))
$(if $(filter lab_top,$(1)),$(call stage_rules,$(1),eco2,flow/eco_top.tcl,5_4_eco2.odb,5_3_eco.odb,$(BUILD_DIR)/$(1)/5_3_eco.spef flow/clock_late.tcl $(call top_inputs,$(1)),ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco2 $(run_openroad)))
# the top's third ECO round, on the second round's routed result and its own extraction: the electrical repair
# of each round runs on the router's estimate of the nets that it makes, and in run P23 one net that the second
# round made (net5738, 38 loads along the north strip) came to 326 ps of slew once routed against 320 ps, where a
# placement estimate of the same net gives 157 ps
$(if $(filter lab_top,$(1)),$(call stage_rules,$(1),extract_eco2,flow/extract.tcl,5_4_eco2.spef,5_4_eco2.odb,,ECO_INPUT=5_4_eco2 $(run_openroad)))
$(if $(filter lab_top,$(1)),$(call stage_rules,$(1),eco3,flow/eco_top.tcl,5_4_eco3.odb,5_4_eco2.odb,$(BUILD_DIR)/$(1)/5_4_eco2.spef flow/clock_late.tcl $(call top_inputs,$(1)),ECO_INPUT=5_4_eco2 ECO_OUTPUT=5_4_eco3 $(run_openroad)))
# the top's swap of threshold flavours on the third round's routed result and its own extraction
$(if $(filter lab_top,$(1)),$(call stage_rules,$(1),extract_eco3,flow/extract.tcl,5_4_eco3.spef,5_4_eco3.odb,,ECO_INPUT=5_4_eco3 $(run_openroad)))
$(if $(filter lab_top,$(1)),$(call stage_rules,$(1),vt,flow/eco_vt.tcl,5_5_vt.odb,5_4_eco3.odb,$(BUILD_DIR)/$(1)/5_4_eco3.spef $(call top_inputs,$(1)),$(run_openroad)))
# the top's far clock hops get repeaters along their routes, on the swapped result and the third round's
# extraction, which the swap leaves valid; on the repeated result's extraction the late taps lose delay buffers and
# the early partition taps get RVT delay buffers
$(if $(filter lab_top,$(1)),$(call stage_rules,$(1),tap,flow/eco_tap.tcl,5_6_tap.odb,5_5_vt.odb,$(BUILD_DIR)/$(1)/5_4_eco3.spef $(call top_inputs,$(1)),$(run_openroad)))
$(if $(filter lab_top,$(1)),$(call stage_rules,$(1),extract_tap,flow/extract.tcl,5_6_tap.spef,5_6_tap.odb,,ECO_INPUT=5_6_tap $(run_openroad)))
$(if $(filter lab_top,$(1)),$(call stage_rules,$(1),trim,flow/eco_trim.tcl,5_7_trim.odb,5_6_tap.odb,$(BUILD_DIR)/$(1)/5_6_tap.spef flow/clock_late.tcl $(call top_inputs,$(1)) $(partition_ff_insertion),$(run_openroad)))
$(call stage_rules,$(1),final,flow/finish.tcl,6_final.odb,$(if $(filter lab_top,$(1)),5_7_trim.odb,5_3_eco.odb),,$(run_openroad))

.PHONY: synth-$(1) floorplan-$(1) global-place-$(1) place-$(1) cts-$(1) route-$(1) final-$(1)
synth-$(1): $(BUILD_DIR)/$(1)/1_synth.v
floorplan-$(1): $(BUILD_DIR)/$(1)/2_3_pdn.odb
global-place-$(1): $(BUILD_DIR)/$(1)/3_2_scan_stitch.odb
place-$(1): $(BUILD_DIR)/$(1)/reports/layout.png
cts-$(1): $(BUILD_DIR)/$(1)/hash/4_1_cts.odb.content
route-$(1): $(BUILD_DIR)/$(1)/hash/5_2_route.odb.content
final-$(1): $(BUILD_DIR)/$(1)/6_final.gds

# the kit's cell layouts merged into the routed DEF, with the layer map of the platform's .lyt; the SRAM models
# and the PHY black boxes have no layout and stay empty cells. The top is streamed with its partitions empty and
# each partition's own GDS is copied in afterwards, since files read into one layout share every cell of one name
# and the router's via cells of one name differ between the partitions.
$(BUILD_DIR)/$(1)/6_final.gds: $(BUILD_DIR)/$(1)/hash/6_final.odb.content $(call block_gds,$(1)) $(if $(call block_gds,$(1)),flow/merge_gds.py)
	GDS_ALLOW_EMPTY='fake.*|serdes_.*$(if $(call block_gds,$(1)),|$(subst $() ,|,$(PARTITIONS)))' $(KLAYOUT) -zz -rd design_name=$(1) \
	  -rd in_def=$(BUILD_DIR)/$(1)/6_final.def \
	  -rd in_files="$(cell_gds)" \
	  -rd seal_file= \
	  -rd out_file=$(if $(call block_gds,$(1)),$(BUILD_DIR)/$(1)/6_final_cells.gds,$$@) \
	  -rd tech_file=$(BUILD_DIR)/$(1)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/$(1)/logs/gds.log
	$(if $(call block_gds,$(1)),$(PYTHON_EXE) flow/merge_gds.py $(BUILD_DIR)/$(1)/6_final_cells.gds $$@ $(call block_gds,$(1)) >> $(BUILD_DIR)/$(1)/logs/gds.log)

$(BUILD_DIR)/$(1)/reports/layout.png: $(BUILD_DIR)/$(1)/hash/3_3_place.odb.content flow/image.py
	$(PYTHON_EXE) flow/image.py $(1) $(BUILD_DIR)/$(1)

# the signal wiring and macros of the final GDS, titled with RUN_NAME (for example RUN_NAME=P13)
$(BUILD_DIR)/$(1)/hash/6_final.gds.content: $(BUILD_DIR)/$(1)/6_final.gds
	$$(call content_stamp,$$<)

$(BUILD_DIR)/$(1)/hash/route_image.inputs: FORCE
	@mkdir -p $$(@D)
	@{ echo $(RUN_NAME); sha256sum flow/route_image.py $(macro_lefs) $(PHY_LEFS); } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@

$(BUILD_DIR)/$(1)/reports/route.png: $(BUILD_DIR)/$(1)/hash/route_image.inputs $(BUILD_DIR)/$(1)/hash/6_final.gds.content
	@mkdir -p $$(@D)
	$(PYTHON_EXE) flow/route_image.py $(1) $(BUILD_DIR)/$(1) $(RUN_NAME)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# views of the partitions for the top, each corner in a session of its own; $(2) is the script
define view_rules
$(BUILD_DIR)/$(1)/hash/views.inputs: FORCE
	@mkdir -p $$(@D)
	@{ echo $(VIEW_STAGE); sha256sum $(2) flow/common.tcl flow/levels/$(1).tcl constraints/$(1).sdc; } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@

$(BUILD_DIR)/$(1)/views/$(1).lef $(foreach corner,ss tt ff,$(BUILD_DIR)/$(1)/views/$(1)_$(corner).lib $(BUILD_DIR)/$(1)/views/$(1)_$(corner)_insertion.txt) &: $(BUILD_DIR)/$(1)/hash/views.inputs $(BUILD_DIR)/$(1)/hash/$(VIEW_STAGE).odb.content
	@mkdir -p $(BUILD_DIR)/$(1)/views $(BUILD_DIR)/$(1)/logs
	for corner in SS TT FF; do \
	  LEVEL=$(1) CORNER=$$$$corner VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) -log $(BUILD_DIR)/$(1)/logs/views_$$$$corner.log $(2) > /dev/null || exit 1; \
	done
endef

$(foreach partition,$(PARTITIONS),$(eval $(call view_rules,$(partition),flow/views.tcl)))

# the top's own views, for the hand-off only, with each input's checks against its own clocks
$(eval $(call view_rules,lab_top,flow/views_top.tcl))

# hand-off of each level from its final routed database, into build/LEVEL/handoff
HANDOFF ?= handoff
handoff_views = $(1).lef $(foreach corner,ss tt ff,$(1)_$(corner).lib $(1)_$(corner)_insertion.txt)
handoff_files = $(addprefix $(BUILD_DIR)/$(1)/$(HANDOFF)/,$(1).odb $(1).gds $(call handoff_views,$(1)) \
  $(1).v $(1)_physical.v $(foreach corner,ss tt ff,$(1)_$(corner).spef) $(1)_func.sdc $(1)_shift.sdc \
  $(if $(filter lab_top,$(1)),$(notdir $(PHY_VIEWS))))

# the partitions' views in the hand-off are those that the top was built on, which come from their final databases
ifneq ($(filter handoff%,$(MAKECMDGOALS)),)
ifneq ($(VIEW_STAGE),6_final)
$(error the hand-off takes its views from 6_final, not from VIEW_STAGE=$(VIEW_STAGE))
endif
endif

define handoff_rules
$(BUILD_DIR)/$(1)/hash/handoff.inputs: FORCE
	$$(call content_stamp,flow/handoff_netlist.tcl flow/handoff_sdc.tcl flow/common.tcl flow/levels/$(1).tcl constraints/$(1).sdc)

$(BUILD_DIR)/$(1)/$(HANDOFF)/$(1).v $(BUILD_DIR)/$(1)/$(HANDOFF)/$(1)_physical.v &: $(BUILD_DIR)/$(1)/hash/handoff.inputs $(BUILD_DIR)/$(1)/hash/6_final.odb.content
	@mkdir -p $(BUILD_DIR)/$(1)/$(HANDOFF) $(BUILD_DIR)/$(1)/logs
	LEVEL=$(1) HANDOFF_DIR=$(BUILD_DIR)/$(1)/$(HANDOFF) $(OPENROAD) -log $(BUILD_DIR)/$(1)/logs/handoff_netlist.log flow/handoff_netlist.tcl > /dev/null

# one session for each mode
$(BUILD_DIR)/$(1)/$(HANDOFF)/$(1)_%.sdc: $(BUILD_DIR)/$(1)/hash/handoff.inputs $(BUILD_DIR)/$(1)/hash/6_final.odb.content
	@mkdir -p $$(@D) $(BUILD_DIR)/$(1)/logs
	LEVEL=$(1) SIGNOFF_MODE=$$* HANDOFF_DIR=$$(@D) $(OPENROAD) -log $(BUILD_DIR)/$(1)/logs/handoff_$$*.log flow/handoff_sdc.tcl > /dev/null
	@! grep -E "WARNING STA-[0-9]+.* not found" $(BUILD_DIR)/$(1)/logs/handoff_$$*.log

# the kit has one set of extraction rules, so the flow's single SPEF serves every corner
$(BUILD_DIR)/$(1)/$(HANDOFF)/$(1)_%.spef: $(BUILD_DIR)/$(1)/hash/6_final.odb.content
	@mkdir -p $$(@D)
	cp $(BUILD_DIR)/$(1)/6_final.spef $$@

$(BUILD_DIR)/$(1)/$(HANDOFF)/$(1).odb: $(BUILD_DIR)/$(1)/hash/6_final.odb.content
	@mkdir -p $$(@D)
	cp $(BUILD_DIR)/$(1)/6_final.odb $$@

$(BUILD_DIR)/$(1)/$(HANDOFF)/$(1).gds: $(BUILD_DIR)/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(addprefix $(BUILD_DIR)/$(1)/$(HANDOFF)/,$(call handoff_views,$(1))): $(BUILD_DIR)/$(1)/$(HANDOFF)/%: $(BUILD_DIR)/$(1)/views/%
	@mkdir -p $$(@D)
	cp $$< $$@

.PHONY: handoff-$(1)
handoff-$(1): $(call handoff_files,$(1)) scripts/check_handoff.sh
	bash scripts/check_handoff.sh $(1) $(BUILD_DIR)/$(1)/$(HANDOFF) $(if $(filter $(PARTITIONS),$(1)),$(BUILD_DIR)/$(1)/views)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

$(addprefix $(BUILD_DIR)/lab_top/$(HANDOFF)/,$(notdir $(PHY_VIEWS))): $(BUILD_DIR)/lab_top/$(HANDOFF)/%: views/%
	@mkdir -p $(@D)
	cp $< $@

.PHONY: handoff handoff-bad
handoff: $(foreach level,$(LEVELS),handoff-$(level))

# bank_slice's hand-off built again into a folder of its own, first by sessions that end without writing and then
# by one that stops; the target must fail both times
handoff_bad = $(BUILD_DIR)/bank_slice/handoff_bad
handoff-bad: handoff-bank_slice
	rm -rf $(handoff_bad) $(handoff_bad)_*.log
	! $(MAKE) --no-print-directory handoff-bank_slice HANDOFF=handoff_bad OPENROAD=true > $(handoff_bad)_empty.log 2>&1
	grep -q "^FAIL .*handoff_bad/bank_slice_func.sdc is missing" $(handoff_bad)_empty.log
	grep -q "^FAIL .*handoff_bad/bank_slice.v is missing" $(handoff_bad)_empty.log
	rm -rf $(handoff_bad)
	! $(MAKE) --no-print-directory handoff-bank_slice HANDOFF=handoff_bad OPENROAD=false > $(handoff_bad)_stop.log 2>&1
	grep -qE "handoff_bad/bank_slice[^ ]*\] Error 1" $(handoff_bad)_stop.log
	! grep -q "hand-off complete" $(handoff_bad)_stop.log
	@echo "handoff-bad: the target failed on the missing files and on the stopped session"

# front_end through global placement, with the checks of a landing
ci-flow: $(BUILD_DIR)/front_end/3_2_scan_stitch.odb
	LEVEL=front_end STAGE=3_2_scan_stitch $(OPENROAD) -log $(BUILD_DIR)/front_end/logs/ci_checks.log flow/ci_checks.tcl > /dev/null
	@! grep -E "WARNING STA-[0-9]+.* not found" $(BUILD_DIR)/front_end/logs/ci_checks.log
	LEVEL=front_end CHECK_DB=$(BUILD_DIR)/front_end/3_2_scan_stitch.odb $(OPENROAD) -log $(BUILD_DIR)/front_end/logs/check_floorplan.log scripts/check_floorplan.tcl > /dev/null

check-floorplan: $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/hash/3_3_place.odb.content)
	for level in $(LEVELS); do \
	  LEVEL=$$level $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/$$level/logs/check_floorplan.log 2>&1 || \
	    { grep -E "FAIL|Error" $(BUILD_DIR)/$$level/logs/check_floorplan.log; exit 1; }; \
	  tail -n 1 $(BUILD_DIR)/$$level/logs/check_floorplan.log; \
	done

# a placed bank slice with three planted faults, each of which the check must name
bad_floorplan = $(BUILD_DIR)/bank_slice/bad
check-floorplan-bad: $(BUILD_DIR)/bank_slice/hash/3_3_place.odb.content
	@mkdir -p $(bad_floorplan)
	PLACED_DB=$(BUILD_DIR)/bank_slice/3_3_place.odb BAD_DB=$(bad_floorplan)/3_3_place.odb \
	  $(OPENROAD) scripts/make_bad_floorplan.tcl > $(bad_floorplan)/make_bad.log 2>&1
	! LEVEL=bank_slice CHECK_DB=$(bad_floorplan)/3_3_place.odb $(OPENROAD) scripts/check_floorplan.tcl > $(bad_floorplan)/check_floorplan.log 2>&1
	grep -q "^FAIL .* is R90; SRAMs are R0 or MY" $(bad_floorplan)/check_floorplan.log
	grep -q "^FAIL credit is not on the bottom edge" $(bad_floorplan)/check_floorplan.log
	grep -q "^FAIL chain 0 is broken" $(bad_floorplan)/check_floorplan.log
	@echo "check-floorplan-bad: the check found all three faults"

# the placed top with three planted lane faults, each of which the check must name
bad_lanes = $(BUILD_DIR)/lab_top/bad
check-floorplan-lanes-bad: $(BUILD_DIR)/lab_top/hash/3_3_place.odb.content
	@mkdir -p $(bad_lanes)
	PLACED_DB=$(BUILD_DIR)/lab_top/3_3_place.odb BAD_DB=$(bad_lanes)/3_3_place.odb \
	  $(OPENROAD) scripts/make_bad_floorplan.tcl > $(bad_lanes)/make_bad.log 2>&1
	! LEVEL=lab_top CHECK_DB=$(bad_lanes)/3_3_place.odb $(OPENROAD) scripts/check_floorplan.tcl > $(bad_lanes)/check_floorplan.log 2>&1
	grep -q "^FAIL lane port rx_lane_p\[0\] at y" $(bad_lanes)/check_floorplan.log
	grep -q "^FAIL lane port tx_lane_n\[11\] is on edge left" $(bad_lanes)/check_floorplan.log
	grep -q "^FAIL lane port rx_lane_n\[5\] reaches lane_buffer" $(bad_lanes)/check_floorplan.log
	@echo "check-floorplan-lanes-bad: the check found all three lane faults"

# front_end at both ends of the accepted HAZARD_ENTRIES range, each in a build folder of its own
size-front_end:
	for entries in 32 64; do \
	  HAZARD_ENTRIES=$$entries $(MAKE) --no-print-directory BUILD_DIR=$(BUILD_DIR)/size_$$entries \
	    $(BUILD_DIR)/size_$$entries/front_end/2_1_floorplan.odb || exit 1; \
	done
	@for entries in 32 64; do \
	  reports=$(BUILD_DIR)/size_$$entries/front_end/reports; \
	  cells=$$(awk '$$NF == "cells" {print $$1}' $$reports/synth_stat.txt | tail -n 1); \
	  width=$$(awk '$$1 == "die" {print $$2}' $$reports/floorplan.txt); \
	  echo "HAZARD_ENTRIES $$entries: $$cells cells, column $$width um wide at 54%"; \
	done

clean-flow:
	rm -rf $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level))

FORCE:

include scripts/checks.mk
include scripts/clock.mk
include scripts/flat.mk
include scripts/power.mk

# the checks of a landing, as .ci/run calls them
ci:
	bash scripts/ci.sh

# every level to GDS, the sign-off command at every level and the project's own checks (hours; outside CI)
.PHONY: signoff
signoff:
	bash scripts/signoff.sh
