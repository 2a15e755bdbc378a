POWER_DB ?= $(BUILD_DIR)/lab_top/2_3_pdn.odb

.PHONY: power-sources power-sources-bad phy-drop phy-drop-bad

# feed points of the top's IR check, from the grid as it was last built; the flow is not rerun here
power-sources:
	@mkdir -p $(BUILD_DIR)/power
	POWER_DB=$(POWER_DB) $(OPENROAD) -log $(BUILD_DIR)/power/power_sources.log scripts/power_sources.tcl > /dev/null || \
	  { grep "^FAIL" $(BUILD_DIR)/power/power_sources.log; exit 1; }
	@tail -n 1 $(BUILD_DIR)/power/power_sources.log

# the grid without the VDD straps under the bump column at x = 189, whose five bumps must be named
power_bad = $(BUILD_DIR)/power/bad
power-sources-bad:
	@mkdir -p $(power_bad)
	@rm -f $(power_bad)/lab_top.power.toml
	POWER_DB=$(POWER_DB) BAD_DB=$(power_bad)/2_3_pdn.odb BAD_STRAP_X=189 \
	  $(OPENROAD) -log $(power_bad)/make_bad.log scripts/make_bad_power_grid.tcl > /dev/null
	! POWER_DB=$(power_bad)/2_3_pdn.odb POWER_TOML=$(power_bad)/lab_top.power.toml \
	  $(OPENROAD) -log $(power_bad)/power_sources.log scripts/power_sources.tcl > /dev/null
	test ! -e $(power_bad)/lab_top.power.toml
	test $$(grep -c "^FAIL VDD bump at (188.97, [0-9.]*): nearest VDD strap" $(power_bad)/power_sources.log) -eq 5
	@echo "power-sources-bad: the generator named the five bumps that lost their strap"

# the static drop at the PHYs' supply pins, from the top's sign-off IR check
phy-drop:
	python3 scripts/phy_drop.py --ir $(BUILD_DIR)/signoff/lab_top/ir

# voltage files with the RX PHY's VDD pin 12 mV down, which must fail the top's 1.7% share
phy-drop-bad:
	! python3 scripts/phy_drop.py --ir tests/cases/phy_drop_high > $(BUILD_DIR)/phy_drop_bad.log
	grep -q "^FAIL u_rx_phy VDD drops 1.714%" $(BUILD_DIR)/phy_drop_bad.log
	@echo "phy-drop-bad: the check named the RX PHY's drop"
