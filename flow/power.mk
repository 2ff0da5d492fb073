# LANE POWER BREAKDOWN
# NETLIST and OUT are common names that other includes give defaults of their own, so these settings take a
# value only from the command line or the environment.
power_setting = $(if $(filter command line environment%,$(origin $(1))),$($(1)),$(2))
BREAKDOWN_SIGNOFF_DIR := $(call power_setting,SIGNOFF_DIR,build/signoff/dpd_lane)
BREAKDOWN_NETLIST := $(call power_setting,NETLIST,build/dpd_lane/final.v)
BREAKDOWN_DB := $(call power_setting,ODB,build/dpd_lane/6_eco.odb)
BREAKDOWN_OUT := $(call power_setting,OUT,build/power/dpd_lane)
BREAKDOWN_BAD_DIR := build/power/bad
BREAKDOWN_INPUTS = $(BREAKDOWN_SIGNOFF_DIR)/power/instances.tsv $(BREAKDOWN_SIGNOFF_DIR)/activity/activity.tcl \
	$(BREAKDOWN_SIGNOFF_DIR)/report.json $(BREAKDOWN_SIGNOFF_DIR)/parasitics/TT.spef $(BREAKDOWN_SIGNOFF_DIR)/power/ports.sdc \
	$(BREAKDOWN_NETLIST) $(BREAKDOWN_DB) $(LANE_SIGNOFF)
BREAKDOWN = $(LANE_PYTHON) flow/power_breakdown.py --config $(LANE_SIGNOFF) --lefs $(PLATFORM_DIR)/lef

.PHONY: lane-power-breakdown lane-power-breakdown-bad

lane-power-breakdown:
	@for input in $(BREAKDOWN_INPUTS); do \
		test -f $$input || { echo "power breakdown: FAIL: missing file $$input"; exit 1; }; \
	done
	@mkdir -p $(BREAKDOWN_OUT)
	@rm -f $(BREAKDOWN_OUT)/clock_pins.tsv
	SIGNOFF_DIR=$(BREAKDOWN_SIGNOFF_DIR) POWER_DB=$(BREAKDOWN_DB) OUT=$(BREAKDOWN_OUT) \
		$(call layout,flow/power_breakdown.tcl,$(BREAKDOWN_OUT)/clock_pins.log)
	$(BREAKDOWN) --signoff $(BREAKDOWN_SIGNOFF_DIR) --netlist $(BREAKDOWN_NETLIST) \
		--clock-pins $(BREAKDOWN_OUT)/clock_pins.tsv --out $(BREAKDOWN_OUT)

# The bad cases run on copies and reuse the clock pin run of the good one, which must have been made.
lane-power-breakdown-bad:
	@test -f $(BREAKDOWN_OUT)/clock_pins.tsv || { echo "power breakdown: FAIL: run make lane-power-breakdown first"; exit 1; }
	tests/power_breakdown_bad.sh $(BREAKDOWN_BAD_DIR) $(BREAKDOWN_SIGNOFF_DIR) $(BREAKDOWN_NETLIST) $(BREAKDOWN_OUT)/clock_pins.tsv \
		"$(BREAKDOWN)"
