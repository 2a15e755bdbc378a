CLOCK_STAGE ?= 4_1_cts

# a database named in CLOCK_DB is measured as it is, and CLOCK_DIR takes the reports and logs elsewhere
clock_db = $(or $(CLOCK_DB),$(BUILD_DIR)/$(1)/$(CLOCK_STAGE).odb)
clock_input = $(or $(CLOCK_DB),$(BUILD_DIR)/$(1)/hash/$(CLOCK_STAGE).odb.content)
clock_reports = $(or $(CLOCK_DIR),$(BUILD_DIR)/$(1)/reports)
clock_logs = $(or $(CLOCK_DIR),$(BUILD_DIR)/$(1)/logs)

# one session for each corner, because latencies mix with both corners loaded
define clock_rules
.PHONY: clock-report-$(1)
clock-report-$(1): $(call clock_input,$(1))
	@mkdir -p $(call clock_reports,$(1)) $(call clock_logs,$(1))
	status=0; \
	for corner in SS FF; do \
	  rm -f $(call clock_reports,$(1))/clock_$$$$corner.txt; \
	  LEVEL=$(1) CORNER=$$$$corner CLOCK_DB=$(call clock_db,$(1)) CLOCK_DIR=$(call clock_reports,$(1)) \
	    $(OPENROAD) -log $(call clock_logs,$(1))/clock_$$$$corner.log scripts/clock_report.tcl > /dev/null || status=1; \
	  grep -hE "^(FAIL|CLOCK)" $(call clock_reports,$(1))/clock_$$$$corner.txt | sed "s/^/$$$$corner /" || status=1; \
	done; \
	exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call clock_rules,$(level))))

.PHONY: check-routed check-routed-bad

# the keep-outs and the strap rule on the routed top
check-routed: $(BUILD_DIR)/lab_top/hash/6_final.odb.content
	LEVEL=lab_top CHECK_DB=$(BUILD_DIR)/lab_top/6_final.odb CHECK_ROUTED=1 \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/lab_top/logs/check_routed.log 2>&1 || \
	  { grep -E "FAIL|Error" $(BUILD_DIR)/lab_top/logs/check_routed.log; exit 1; }
	tail -n 1 $(BUILD_DIR)/lab_top/logs/check_routed.log

# the placed top with a signal wire across the RX PHY, a wire onto one of its pins and a buffer in its keep-out.
# The check must name the wire and the buffer, and accept the pin wire.
bad_routed = $(BUILD_DIR)/check_bad_routed
check-routed-bad: $(BUILD_DIR)/lab_top/hash/3_3_place.odb.content
	@mkdir -p $(bad_routed)
	PLACED_DB=$(BUILD_DIR)/lab_top/3_3_place.odb BAD_DB=$(bad_routed)/3_3_place.odb \
	  $(OPENROAD) scripts/make_bad_routed.tcl > $(bad_routed)/make_bad.log 2>&1
	! LEVEL=lab_top CHECK_DB=$(bad_routed)/3_3_place.odb CHECK_CHAINS=$(BUILD_DIR)/lab_top/scan_chains.txt CHECK_ROUTED=1 \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(bad_routed)/check_floorplan.log 2>&1
	grep -q "^FAIL signal .* wire on M4 over u_rx_phy" $(bad_routed)/check_floorplan.log
	grep -q "^FAIL signal .* via on M4-M5 over u_rx_phy" $(bad_routed)/check_floorplan.log
	grep -q "^FAIL 1 cells within 6.0 um of u_rx_phy" $(bad_routed)/check_floorplan.log
	! grep -F "FAIL signal $$(awk '$$1 == "pin" {print $$2}' $(bad_routed)/make_bad.log) " $(bad_routed)/check_floorplan.log
	@echo "check-routed-bad: the check found the wire over the PHY and the cell in its keep-out"

# clock arrivals of the top's tree database under the placement estimate and under a global route
# (a measurement for the tree's design, with no verdict)
.PHONY: clock-estimate-lab_top
clock-estimate-lab_top: $(BUILD_DIR)/lab_top/hash/4_1_cts.odb.content
	@mkdir -p $(BUILD_DIR)/lab_top/clock_estimate
	LEVEL=lab_top ESTIMATE_DB=$(BUILD_DIR)/lab_top/4_1_cts.odb ESTIMATE_DIR=$(BUILD_DIR)/lab_top/clock_estimate \
	  $(OPENROAD) -log $(BUILD_DIR)/lab_top/logs/clock_estimate.log scripts/clock_estimate.tcl > /dev/null
	$(PYTHON_EXE) scripts/clock_estimate.py $(BUILD_DIR)/lab_top/clock_estimate/clock_placement.txt \
	  $(BUILD_DIR)/lab_top/clock_estimate/clock_global_route.txt | tee $(BUILD_DIR)/lab_top/clock_estimate/summary.txt
