.DEFAULT_GOAL := lane
.DELETE_ON_ERROR:

include tools/tools.mk

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# CONTENT STAMPS
# A stage is redone when the content of its inputs or its settings change, not their dates: the stamp holds
# the hashes and the settings, and is rewritten only when these differ.
# $(call content_stamp,STAMP,INPUTS,SETTINGS)
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

-include tb/bench.mk
-include flow/top.mk
-include flow/top_m256.mk
-include flow/handoff.mk
-include flow/spares.mk
-include flow/lane_tests.mk
-include flow/estimate.mk
-include flow/power.mk

# LANE PARTITION
# Both lane cells, dpd_lane and the derivative dpd_lane_m256, go through the same stages, each in a folder of
# its own. A cell's settings are its variables: CELL, DIR, SDC, SIGNOFF, RTL, SRAMS (map, then capture),
# HEIGHT, LAYOUT_ENV, SYNTH_WORDS and SYNTH_INPUTS, EQUIV_WORDS, GDS_WORDS and EARLY_OUT.
# $(call lane_flow,TARGET_PREFIX,VARIABLE_PREFIX)
define lane_flow
.PHONY: $(1) $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-groute $(1)-cts $(1)-route $(1)-eco $(1)-gds \
	$(1)-abstract $(1)-views $(1)-equiv $(1)-early $(1)-signoff-timing $(1)-signoff $(1)-clean
$(1): $(1)-gds $(1)-views
$(1)-synth: $($(2)_DIR)/synth.v
$(1)-floorplan: $($(2)_DIR)/1_floorplan.odb
$(1)-pdn: $($(2)_DIR)/2_pdn.odb
$(1)-place: $($(2)_DIR)/3_place.odb
$(1)-groute: $($(2)_DIR)/groute.rpt
$(1)-cts: $($(2)_DIR)/4_cts.odb
$(1)-route: $($(2)_DIR)/5_route.odb
$(1)-eco: $($(2)_DIR)/6_eco.odb
$(1)-gds: $($(2)_DIR)/final.gds
$(1)-abstract: $($(2)_DIR)/$($(2)_CELL).lef
$(1)-views: $($(2)_VIEWS)
$(1)-equiv: $($(2)_DIR)/equiv/report.json

$(call content_stamp,$($(2)_DIR)/synth.stamp,$($(2)_SYNTH_INPUTS),$($(2)_SYNTH_WORDS))
$($(2)_DIR)/synth.v: $($(2)_DIR)/synth.stamp
	$(call synthesize,$($(2)_CELL),$($(2)_DIR),$($(2)_SDC),$($(2)_SYNTH_WORDS))

$(call content_stamp,$($(2)_DIR)/floorplan.stamp,$($(2)_DIR)/synth.v flow/lane_floorplan.tcl flow/lane_scan_pins.tcl flow/scan_swap.tcl $($(2)_COMMON),$($(2)_LAYOUT_ENV))
$($(2)_DIR)/1_floorplan.odb: $($(2)_DIR)/floorplan.stamp
	$($(2)_LAYOUT_ENV) $(call layout,flow/lane_floorplan.tcl,$($(2)_DIR)/1_floorplan.log)

$(call content_stamp,$($(2)_DIR)/pdn.stamp,$($(2)_DIR)/1_floorplan.odb flow/lane_pdn.tcl $($(2)_COMMON),$($(2)_LAYOUT_ENV))
$($(2)_DIR)/2_pdn.odb: $($(2)_DIR)/pdn.stamp
	$($(2)_LAYOUT_ENV) $(call layout,flow/lane_pdn.tcl,$($(2)_DIR)/2_pdn.log)

$(call content_stamp,$($(2)_DIR)/place.stamp,$($(2)_DIR)/2_pdn.odb flow/lane_place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spares.txt $($(2)_COMMON),$($(2)_LAYOUT_ENV))
$($(2)_DIR)/3_place.odb $($(2)_DIR)/placed.def $($(2)_DIR)/placed.v &: $($(2)_DIR)/place.stamp
	$($(2)_LAYOUT_ENV) $(call layout,flow/lane_place.tcl,$($(2)_DIR)/3_place.log)

$(call content_stamp,$($(2)_DIR)/groute.stamp,$($(2)_DIR)/3_place.odb flow/lane_groute.tcl $($(2)_COMMON),$($(2)_LAYOUT_ENV))
$($(2)_DIR)/groute.rpt: $($(2)_DIR)/groute.stamp
	$($(2)_LAYOUT_ENV) $(call layout,flow/lane_groute.tcl,$($(2)_DIR)/groute.log)

$(call content_stamp,$($(2)_DIR)/cts.stamp,$($(2)_DIR)/3_place.odb flow/lane_cts.tcl flow/spare_clocks.tcl flow/lane_reports.tcl $($(2)_COMMON),$($(2)_LAYOUT_ENV))
$($(2)_DIR)/4_cts.odb: $($(2)_DIR)/cts.stamp
	$($(2)_LAYOUT_ENV) $(call layout,flow/lane_cts.tcl,$($(2)_DIR)/4_cts.log)

$(call content_stamp,$($(2)_DIR)/route.stamp,$($(2)_DIR)/4_cts.odb flow/lane_route.tcl flow/route_checks.tcl flow/decap.tcl flow/decap_cells.tcl flow/decap_cells.csv flow/lane_reports.tcl $($(2)_COMMON),$($(2)_LAYOUT_ENV))
$($(2)_DIR)/5_route.odb: $($(2)_DIR)/route.stamp
	$($(2)_LAYOUT_ENV) $(call layout,flow/lane_route.tcl,$($(2)_DIR)/5_route.log)

# The last timing fixes on extracted wires, fill and the routed outputs.
$(call content_stamp,$($(2)_DIR)/eco.stamp,$($(2)_DIR)/5_route.odb flow/lane_eco.tcl flow/route_checks.tcl flow/decap_report.tcl flow/decap_cells.tcl flow/decap_cells.csv tools/eco_repair.tcl flow/lane_reports.tcl $($(2)_COMMON),$($(2)_LAYOUT_ENV))
$($(2)_ROUTED) &: $($(2)_DIR)/eco.stamp
	$($(2)_LAYOUT_ENV) $(call layout,flow/lane_eco.tcl,$($(2)_DIR)/6_eco.log)

# GDS of the routed lane, the kit's cells streamed as instances. KLayout is an open tool, so it is run here.
$(call content_stamp,$($(2)_DIR)/gds.stamp,$($(2)_DIR)/final.def flow/gds_merge.py,$($(2)_GDS_WORDS))
$($(2)_DIR)/final.gds: $($(2)_DIR)/gds.stamp
	$(LANE_PYTHON) flow/gds_merge.py $($(2)_GDS_WORDS) > $($(2)_DIR)/gds.log 2>&1 || { tail -30 $($(2)_DIR)/gds.log; exit 1; }

# Abstract of the routed lane for the top.
$(call content_stamp,$($(2)_DIR)/abstract.stamp,$($(2)_DIR)/6_eco.odb flow/lane_abstract.tcl flow/lane_abstract_pins.py,$($(2)_LAYOUT_ENV))
$($(2)_DIR)/$($(2)_CELL).lef: $($(2)_DIR)/abstract.stamp
	$($(2)_LAYOUT_ENV) $(call layout,flow/lane_abstract.tcl,$($(2)_DIR)/abstract.log)
	$(LANE_PYTHON) flow/lane_abstract_pins.py $$@ >> $($(2)_DIR)/abstract.log

# Timing views, one session a corner, from the constraints without driving cells.
$(foreach view,ss tt ff,$(eval $(call content_stamp,$($(2)_DIR)/views_$(view).stamp,$($(2)_DIR)/6_eco.odb $($(2)_DIR)/final.spef flow/lane_views.tcl $($(2)_COMMON),$($(2)_LAYOUT_ENV) $(view))))
$($(2)_DIR)/$($(2)_CELL)_%.lib: $($(2)_DIR)/views_%.stamp
	$($(2)_LAYOUT_ENV) LANE_VIEW_CORNER=$$* SDC_NO_DRIVERS=1 $(call layout,flow/lane_views.tcl,$($(2)_DIR)/views_$$*.log)

# The placed netlist, scan and repairs included, against the RTL.
$(call content_stamp,$($(2)_DIR)/equiv.stamp,$($(2)_DIR)/placed.v $($(2)_RTL) tools/equiv.sh tools/tools.mk,$($(2)_EQUIV_WORDS))
$($(2)_DIR)/equiv/report.json: $($(2)_DIR)/equiv.stamp
	$(call prove,$($(2)_EQUIV_WORDS))

# Constraints and taps of the placed lane, before routing.
$(1)-early: $($(2)_DIR)/placed.def
	signoff run -j 4 $($(2)_SIGNOFF) --early $($(2)_DIR)/placed.def$(if $($(2)_EARLY_OUT), --out $($(2)_EARLY_OUT))

# Slack, limits and clock trees of the routed lane, in a few minutes, between layouts.
$(1)-signoff-timing: $($(2)_DIR)/final.gds $($(2)_DIR)/final.def
	signoff run -j 4 $($(2)_SIGNOFF) --only slack,electrical,clocks --out $($(2)_DIR)/signoff_timing

# Every check of sign-off on the routed lane; one such run at a time, since it takes much memory.
$(1)-signoff: $($(2)_DIR)/final.gds $($(2)_DIR)/final.def
	signoff run -j 4 $($(2)_SIGNOFF)

$(1)-clean:
	rm -rf $($(2)_DIR)
endef

LANE_PYTHON := $(or $(PYTHON_EXE),python3)

# BASE LANE
LANE_CELL := dpd_lane
LANE_DIR := build/dpd_lane
LANE_SDC := constraints/dpd_lane.sdc
LANE_SIGNOFF ?= signoff/dpd_lane.toml
LANE_RTL := rtl/dpd_pkg.sv \
	rtl/dpd_sram_64x256.sv \
	rtl/dpd_sram_256x128.sv \
	rtl/dpd_lane_input.sv \
	rtl/dpd_map_index.sv \
	rtl/dpd_map_lookup.sv \
	rtl/dpd_segment_delay.sv \
	rtl/dpd_map_store.sv \
	rtl/dpd_capture.sv \
	rtl/dpd_lane_regs.sv \
	rtl/dpd_lane.sv
LANE_SRAMS := fakeram7_64x256 fakeram_256x128
LANE_HEIGHT := 133.65
LANE_LAYOUT_ENV := RESULTS_DIR=$(LANE_DIR) SDC_FILE=$(LANE_SDC) LANE_CELL=$(LANE_CELL) \
	LANE_SRAMS=fakeram7_64x256,fakeram_256x128 LANE_HEIGHT=$(LANE_HEIGHT)
LANE_COMMON := tools/tools.mk flow/lane_libraries.tcl $(LANE_SDC)
LANE_VIEWS := $(LANE_DIR)/dpd_lane.lef $(LANE_DIR)/dpd_lane_ss.lib $(LANE_DIR)/dpd_lane_tt.lib $(LANE_DIR)/dpd_lane_ff.lib
LANE_ROUTED := $(LANE_DIR)/6_eco.odb $(LANE_DIR)/final.def $(LANE_DIR)/final.v $(LANE_DIR)/final.sdc $(LANE_DIR)/final.spef

# Clock gates take up to 24 registers with a tree behind them, and switching is priced by the workload's
# activity at the lane's ports (Power recovery of release 1.4).
LANE_SYNTH_WORDS := reset=rst_n gate_bits=24 activity=$(LANE_ACTIVITY) scope=$(LANE_ACTIVITY_SCOPE) power=1 \
	$(LANE_RTL)
LANE_SYNTH_INPUTS := $(LANE_RTL) $(LANE_ACTIVITY) $(LANE_SDC) tools/synth.tcl tools/tools.mk
LANE_GDS_WORDS := $(LANE_DIR)/final.def $(LANE_DIR)/final.gds --flavors R L \
	--lef $(foreach sram,$(LANE_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) --no-layout $(LANE_SRAMS)
LANE_EQUIV_WORDS := top=dpd_lane work=$(LANE_DIR)/equiv netlist=$(LANE_DIR)/placed.v stages=$(LANE_DIR)/stages \
	lib=$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib lib=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LANE_RTL)
LANE_EARLY_OUT :=

$(eval $(call lane_flow,lane,LANE))

# DERIVATIVE LANE
# dpd_lane_m256 holds dpd_lane with 256 map sets (instance u_lane), so every flattened name starts with
# u_lane. Its map SRAM is fakeram7_256x256, 84 um tall like the capture SRAM. The height is the first
# estimate at 52% utilization: release 1.5's cells and taps with both SRAMs, 7,816 um2 over 0.52, give 569
# rows of the 97.86 um core, and the 3 rows south and 2 north make 574 rows (plan, derivative floorplan).
# The workload dump that prices the base lane's switching is of a base lane in the base top, so the
# derivative is synthesized without one.
LANE_M256_CELL := dpd_lane_m256
LANE_M256_DIR := build/dpd_lane_m256
LANE_M256_SDC := $(LANE_SDC)
LANE_M256_SIGNOFF ?= signoff/dpd_lane_m256.toml
LANE_M256_RTL := $(LANE_RTL) rtl/dpd_sram_256x256.sv rtl/dpd_lane_m256.sv
LANE_M256_SRAMS := fakeram7_256x256 fakeram_256x128
LANE_M256_HEIGHT := 154.98
LANE_M256_LAYOUT_ENV := RESULTS_DIR=$(LANE_M256_DIR) SDC_FILE=$(LANE_M256_SDC) LANE_CELL=$(LANE_M256_CELL) \
	LANE_SRAMS=fakeram7_256x256,fakeram_256x128 LANE_HEIGHT=$(LANE_M256_HEIGHT) LANE_CLUSTERS=stated
LANE_M256_COMMON := $(LANE_COMMON)
LANE_M256_VIEWS := $(foreach view,lef _ss.lib _tt.lib _ff.lib,$(LANE_M256_DIR)/$(LANE_M256_CELL)$(subst lef,.lef,$(view)))
LANE_M256_ROUTED := $(foreach file,6_eco.odb final.def final.v final.sdc final.spef,$(LANE_M256_DIR)/$(file))
# Synthesis reads the base's SRAM views of its own accord, so the derivative's map SRAM view is given to it.
LANE_M256_SYNTH_WORDS := reset=rst_n gate_bits=24 define=DPD_M256 lib=$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
	$(LANE_M256_RTL)
LANE_M256_SYNTH_INPUTS := $(LANE_M256_RTL) $(LANE_M256_SDC) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib tools/synth.tcl \
	tools/tools.mk
LANE_M256_GDS_WORDS := $(LANE_M256_DIR)/final.def $(LANE_M256_DIR)/final.gds --flavors R L \
	--lef $(foreach sram,$(LANE_M256_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) --no-layout $(LANE_M256_SRAMS)
LANE_M256_EQUIV_WORDS := top=$(LANE_M256_CELL) work=$(LANE_M256_DIR)/equiv netlist=$(LANE_M256_DIR)/placed.v \
	stages=$(LANE_M256_DIR)/stages $(foreach sram,$(LANE_M256_SRAMS),lib=$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) \
	define=DPD_M256 $(LANE_M256_RTL)
LANE_M256_EARLY_OUT := build/signoff/dpd_lane_m256.early

$(eval $(call lane_flow,lane-m256,LANE_M256))

# PICTURES
# The README's pictures of the routed top and lane, drawn from their GDS with the macros' outlines from
# their LEFs. They are committed, so they are made only on request.
SRAM_LEFS := $(foreach sram,fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram_256x128,$(PLATFORM_DIR)/lef/$(sram).lef)
.PHONY: pictures
pictures: build/dpd_top/final.gds build/dpd_top/final.def $(LANE_DIR)/final.gds $(LANE_DIR)/dpd_lane.lef
	$(LANE_PYTHON) flow/layout_picture.py build/dpd_top/final.gds build/dpd_top/final.def \
		doc/images/dpd_top_routed.png $(SRAM_LEFS) views/dpd_txphy.lef $(LANE_DIR)/dpd_lane.lef
	$(LANE_PYTHON) flow/layout_picture.py $(LANE_DIR)/final.gds $(LANE_DIR)/final.def \
		doc/images/dpd_lane_routed.png $(SRAM_LEFS)

# The derivative's routed top and lane, drawn the same way.
M256_SRAM_LEFS := $(foreach sram,fakeram_256x64 fakeram7_256x32 fakeram7_256x256 fakeram_256x128,$(PLATFORM_DIR)/lef/$(sram).lef)
.PHONY: pictures-m256
pictures-m256: build/dpd_top_m256/final.gds build/dpd_top_m256/final.def $(LANE_M256_DIR)/final.gds \
		$(LANE_M256_DIR)/dpd_lane_m256.lef
	$(LANE_PYTHON) flow/layout_picture.py build/dpd_top_m256/final.gds build/dpd_top_m256/final.def \
		doc/images/dpd_top_m256_routed.png $(M256_SRAM_LEFS) views/dpd_txphy.lef $(LANE_M256_DIR)/dpd_lane_m256.lef
	$(LANE_PYTHON) flow/layout_picture.py $(LANE_M256_DIR)/final.gds $(LANE_M256_DIR)/final.def \
		doc/images/dpd_lane_m256_routed.png $(M256_SRAM_LEFS)

# DECAP CELLS
# The kit's decap cells measured in ngspice. The committed table must equal a fresh run.
.PHONY: decap-cells
decap-cells:
	flow/decap_cells.sh build/decap_cells build/decap_cells/decap_cells.csv
	cmp build/decap_cells/decap_cells.csv flow/decap_cells.csv

# FLOORPLAN CHECK
# The placed and the routed lane against the floorplan and scan targets, then bad copies of the placed lane,
# each of which the check must fail for its own reason.
CHECK_PNR := openroad -no_init -threads 2 -exit

# $(call lane_check,TARGET_PREFIX,VARIABLE_PREFIX): the lane's CHECK_DIR, CHECK_ENV and CHECK_CASES
define lane_check
.PHONY: $(1)-check $(1)-check-bad
$(1)-check: $($(2)_DIR)/placed.def $($(2)_DIR)/final.def $($(2)_DIR)/$($(2)_CELL).lef views/dpd_txphy.lef
	@mkdir -p $($(2)_CHECK_DIR)
	@status=0; for stage in placed final; do \
		echo "$($(2)_DIR)/$$$$stage.def"; \
		LANE_DEF=$($(2)_DIR)/$$$$stage.def $($(2)_CHECK_ENV) $(CHECK_PNR) flow/check_floorplan.tcl \
			> $($(2)_CHECK_DIR)/$$$$stage.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL) ' $($(2)_CHECK_DIR)/$$$$stage.log || { tail -5 $($(2)_CHECK_DIR)/$$$$stage.log; status=1; }; \
	done; exit $$$$status

$(1)-check-bad: $($(2)_DIR)/placed.def $($(2)_DIR)/$($(2)_CELL).lef views/dpd_txphy.lef
	$($(2)_CHECK_CASES)tests/lane_check_bad.sh $($(2)_DIR)/placed.def $($(2)_DIR)/$($(2)_CELL).lef $($(2)_CHECK_DIR)/bad $(CHECK_PNR)
endef

CHECK_DIR := build/check
LANE_CHECK_DIR := $(CHECK_DIR)
LANE_CHECK_ENV := LANE_ABSTRACT=$(LANE_DIR)/dpd_lane.lef PHY_LEF=views/dpd_txphy.lef \
	LANE_FLOW_SCRIPTS="$(wildcard flow/lane_*.tcl)"
LANE_CHECK_CASES :=
$(eval $(call lane_check,lane,LANE))

# The derivative's bad copies are its own cases, with a scan pin under and near the map SRAM among them.
LANE_M256_CHECK_DIR := build/check_m256
LANE_M256_CHECK_ENV := LANE_ABSTRACT=$(LANE_M256_DIR)/$(LANE_M256_CELL).lef PHY_LEF=views/dpd_txphy.lef \
	LANE_SRAMS=fakeram7_256x256,fakeram_256x128 LANE_FLOW_SCRIPTS="$(wildcard flow/lane_*.tcl)"
LANE_M256_CHECK_CASES := LANE_SRAMS=fakeram7_256x256,fakeram_256x128 LANE_CHECK_CASES=tests/cases/lane_m256_check_bad.txt 
$(eval $(call lane_check,lane-m256,LANE_M256))

# SCAN SHIFT AND RESET SIMULATIONS
# The scan shift runs every chain of a routed netlist, as traced from that netlist. The reset check runs the
# RTL, and a generic gate netlist of it, through both resets from X. Each has bad copies that it must fail.
SIM_DIR := build/own_checks
SCAN_CELLS := $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))
LANE_SCAN_MODELS := $(SCAN_CELLS) models/fakeram7_64x256.sv models/fakeram_256x128.sv
TOP_SCAN_MODELS := $(LANE_SCAN_MODELS) models/fakeram_256x64.sv models/fakeram7_256x32.sv rtl/dpd_txphy.sv
RESET_X_SOURCES := $(BENCH_RTL) tb/dpd_phy_pkg.sv $(BENCH_MODELS) $(BENCH_CELLS)

.PHONY: lane-scan-sim lane-scan-sim-bad top-scan-sim reset-x-check reset-x-check-bad
lane-scan-sim: $(LANE_DIR)/final.v
	SCAN_MODELS="$(LANE_SCAN_MODELS)" tests/scan_shift.sh $(SIM_DIR)/lane_scan dpd_lane 0-3 $< -- $(SIMULATE)

lane-scan-sim-bad: $(LANE_DIR)/final.v
	SCAN_MODELS="$(LANE_SCAN_MODELS)" tests/scan_shift_bad.sh $(SIM_DIR)/lane_scan_bad dpd_lane 0-3 $< -- $(SIMULATE)

# The derivative lane's chains, with its own map SRAM's model.
LANE_M256_SCAN_MODELS := $(SCAN_CELLS) models/fakeram7_256x256.sv models/fakeram_256x128.sv

.PHONY: lane-m256-scan-sim lane-m256-scan-sim-bad
lane-m256-scan-sim: $(LANE_M256_DIR)/final.v
	SCAN_MODELS="$(LANE_M256_SCAN_MODELS)" tests/scan_shift.sh $(SIM_DIR)/lane_m256_scan $(LANE_M256_CELL) 0-3 $< \
		-- $(SIMULATE)

lane-m256-scan-sim-bad: $(LANE_M256_DIR)/final.v
	SCAN_MODELS="$(LANE_M256_SCAN_MODELS)" tests/scan_shift_bad.sh $(SIM_DIR)/lane_m256_scan_bad $(LANE_M256_CELL) 0-3 \
		$< -- $(SIMULATE)

top-scan-sim: build/dpd_top/final.v $(LANE_DIR)/final.v
	SCAN_MODELS="$(TOP_SCAN_MODELS)" tests/scan_shift.sh $(SIM_DIR)/top_scan dpd_top 0-19 $^ -- $(SIMULATE)

reset-x-check: $(RESET_X_SOURCES) tests/reset_x_tb.sv
	tests/bench_check.sh $(SIM_DIR)/reset_x tests/reset_x_tb.sv "reset X check" $(RESET_X_SOURCES) -- $(SIMULATE)

reset-x-check-bad: $(RESET_X_SOURCES) tests/reset_x_tb.sv
	tests/reset_x_bad.sh $(SIM_DIR)/reset_x_bad $(RESET_X_SOURCES) -- $(SIMULATE)

# The reset check on a generic gate netlist of the top, where an unknown condition is not taken as false.
RESET_X_NETLIST_RTL := $(BENCH_RTL) rtl/dpd_txphy.sv
RESET_X_NETLIST_MODELS := tb/dpd_phy_pkg.sv $(BENCH_MODELS) $(BENCH_CELLS)

.PHONY: reset-x-netlist reset-x-netlist-bad
reset-x-netlist: $(RESET_X_NETLIST_RTL) $(RESET_X_NETLIST_MODELS) tests/reset_x_tb.sv
	tests/reset_x_netlist.sh $(SIM_DIR)/reset_x_netlist $(RESET_X_NETLIST_RTL) -- $(RESET_X_NETLIST_MODELS) \
		-- $(SIMULATE)

reset-x-netlist-bad: $(RESET_X_NETLIST_RTL) $(RESET_X_NETLIST_MODELS) tests/reset_x_tb.sv
	tests/reset_x_netlist_bad.sh $(SIM_DIR)/reset_x_netlist_bad $(RESET_X_NETLIST_RTL) -- $(RESET_X_NETLIST_MODELS) \
		-- $(SIMULATE)

# The race bench takes each flop that a falling hresetn meets both ways and sweeps the slave's power-up
# states, on the base and on the derivative, whose list starts with its define. Each bad copy brings back
# one fault, judged by the race bench or by a run of the main bench (dsp_pulse, hclk_reset).
RESET_RACE_DIR := build/reset_race
RESET_RACE_M256_DESIGN := designs/dpd_top_m256.json
RESET_RACE_M256_SOURCES := +define+DPD_M256 \
	$(filter-out rtl/dpd_txphy.sv,$(shell jq -r '.files[]' $(RESET_RACE_M256_DESIGN))) tb/dpd_phy_pkg.sv \
	$(wildcard $(patsubst %,models/%.sv,$(shell jq -r '.macros[]' $(RESET_RACE_M256_DESIGN)))) \
	models/dpd_txphy_model.sv $(BENCH_CELLS)

.PHONY: reset-race-check reset-race-check-bad
reset-race-check: $(RESET_X_SOURCES) tests/reset_race_tb.sv
	tests/bench_check.sh $(RESET_RACE_DIR)/base tests/reset_race_tb.sv "reset race check" $(RESET_X_SOURCES) \
		-- $(SIMULATE)
	tests/bench_check.sh $(RESET_RACE_DIR)/m256 tests/reset_race_tb.sv "reset race check" \
		$(RESET_RACE_M256_SOURCES) -- $(SIMULATE)

reset-race-check-bad: $(RESET_X_SOURCES) tests/reset_race_tb.sv tb/dpd_tb.sv
	tests/reset_race_bad.sh $(RESET_RACE_DIR)_bad $(BENCH_PERIOD_NS) $(RESET_X_SOURCES) -- $(SIMULATE)

# FLAT TIMING
# Setup paths by class at each level and flat, from two sign-off runs' netlists and parasitics; the period
# follows DSP_PERIOD_PS when it is set. Not part of make signoff: a report for the plan and the records.
CLASS_LANE_RUN ?= build/signoff/dpd_lane
CLASS_TOP_RUN ?= build/signoff/dpd_top
CLASS_OUT ?= build/timing_classes
.PHONY: timing-classes
timing-classes:
	flow/timing_classes.sh $(CLASS_LANE_RUN) $(CLASS_TOP_RUN) $(CLASS_OUT)

# Both levels read flat, each lane instance with its own parasitics, at SS and FF in both modes, with the
# insertion from the PHY's clock pin, the lanes' port registers and the SLVT share. The bad run spoils one
# input or limit a case and must see each fail.
.PHONY: flat-timing flat-timing-bad
flat-timing: build/dpd_top/final.spef $(LANE_DIR)/final.spef
	tests/flat_timing.sh build/own_flat

flat-timing-bad: build/dpd_top/final.spef $(LANE_DIR)/final.spef
	tests/flat_timing_bad.sh build/own_flat/bad

# IR DROP OVER BOTH LEVELS
# The top's drop with the lanes and the PHY drawing over their supply pins, fed at the plan's bumps, added
# to the lane's own drop from its sign-off run. The bad run moves the bumps, raises the lane's drop and
# removes inputs, and must see each fail. Both read the layouts and reports as they stand and build
# nothing, since the sign-off reports must be of those same layouts.
.PHONY: ir-levels ir-levels-bad
ir-levels:
	tests/ir_levels.sh build/own_ir

ir-levels-bad:
	tests/ir_levels_bad.sh build/own_ir/bad

# SIGN-OFF
# Both levels from their sources to GDS, the whole sign-off of the lane and the top, each after the one it
# needs, and the project's own checks on the layouts that each was run on. A failing step does not stop the
# others, and the target fails at the end if any did.
# The bench's long runs take some 22 minutes on 4 threads, so they run beside the rest.
OWN_CHECKS := lane-check lane-check-bad lane-scan-sim lane-scan-sim-bad top-scan-sim reset-x-check \
	reset-x-check-bad flat-timing flat-timing-bad ir-levels ir-levels-bad handoff handoff-check \
	handoff-check-bad spare-list-check spare-spread spare-spread-bad spare-nearest spare-nearest-bad decap-cells \
	lane-swap-check lane-swap-check-bad lane-power-breakdown lane-power-breakdown-bad reset-race-check \
	reset-race-check-bad reset-x-netlist reset-x-netlist-bad
.PHONY: signoff
signoff:
	$(MAKE) lane-views
	$(MAKE) lane top
	status=0; \
	$(MAKE) bench-long > $(BENCH_LONG_DIR).log 2>&1 & long=$$!; \
	signoff run -j 8 $(LANE_SIGNOFF) || status=1; \
	signoff run -j 8 signoff/dpd_top.toml || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || { echo "FAIL $$check"; status=1; }; done; \
	wait $$long || { echo "FAIL bench-long"; status=1; }; \
	cat $(BENCH_LONG_DIR).log; \
	exit $$status

# The derivative in the same way: its lane with views, then its top, the whole sign-off of each, and the
# project's own checks on the derivative's layouts. The top's checks are those that flow/top_m256.mk lists.
M256_OWN_CHECKS = lane-m256-check lane-m256-check-bad lane-m256-scan-sim lane-m256-scan-sim-bad $(M256_TOP_CHECKS)
.PHONY: signoff-m256
signoff-m256:
	$(MAKE) lane-m256-views
	$(MAKE) lane-m256 top-m256
	status=0; \
	signoff run -j 8 $(LANE_M256_SIGNOFF) || status=1; \
	signoff run -j 8 signoff/dpd_top_m256.toml || status=1; \
	for check in $(M256_OWN_CHECKS); do $(MAKE) $$check || { echo "FAIL $$check"; status=1; }; done; \
	exit $$status

# The 1.107 GHz grade on the same layouts, after make signoff: timing, the bench and the power at its
# workload, and drop, each level at dsp_clk 903.3 ps. The design files' copies give the bench its clock;
# the top takes the lanes' power from the lane's run at that grade (flow/grade_lane_power.py stops unless
# that run is of this layout and grade and passed). Never recorded: the records keep the signed-off grade.
BASE_GRADE_PS := 903.3
BASE_GRADE_NS := $(shell python3 -c "print($(BASE_GRADE_PS) / 1000)")
BASE_GRADE_DIR := build/grade_base
BASE_GRADE_CHECKS := bench,timing,power,ir
.PHONY: signoff-base-grade
$(BASE_GRADE_DIR)/dpd_lane.json: designs/dpd_lane.json flow/grade_design.py
	mkdir -p $(@D)
	python3 flow/grade_design.py $< $@ clk $(BASE_GRADE_NS)
$(BASE_GRADE_DIR)/design.json: design.json flow/grade_design.py
	mkdir -p $(@D)
	python3 flow/grade_design.py $< $@ phy_refclk $(BASE_GRADE_NS)
signoff-base-grade: $(BASE_GRADE_DIR)/dpd_lane.json $(BASE_GRADE_DIR)/design.json flow/grade_lane_power.py
	signoff run -j 8 $(LANE_SIGNOFF) --only $(BASE_GRADE_CHECKS) -D design=$(BASE_GRADE_DIR)/dpd_lane.json \
		-D dsp_period_ps=$(BASE_GRADE_PS) --out build/signoff/dpd_lane_base_grade
	python3 flow/grade_lane_power.py build/signoff/dpd_lane_base_grade/report.json build/dpd_lane/final.def \
		$(BASE_GRADE_NS) $(BASE_GRADE_DIR)/dpd_top.grade.toml
	signoff run -j 8 signoff/dpd_top.toml --only $(BASE_GRADE_CHECKS) -D design=$(BASE_GRADE_DIR)/design.json \
		-D dsp_period_ps=$(BASE_GRADE_PS) -D grade=$(BASE_GRADE_DIR)/dpd_top.grade.toml \
		--out build/signoff/dpd_top_base_grade

# BASE EQUIVALENCE WITH RELEASE 1.5
-include flow/base_equiv.mk

# CONTINUOUS INTEGRATION
# Included makefiles add their own targets to CI_TARGETS.
# The bench, its coverage and its mutants are judged by sign-off on the RTL alone.
.PHONY: function-check
function-check:
	signoff run -j 4 signoff/dpd_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# The top is judged early on its synthesized netlist, since CI places only the lane.
.PHONY: top-early-synth
top-early-synth: build/dpd_top/synth.v
	signoff run -j 4 signoff/dpd_top.toml --early build/dpd_top/synth.v --out build/signoff/dpd_top.early

CI_TARGETS += function-check lane-place lane-equiv lane-early lane-check lane-check-bad top-early-synth \
	reset-x-check reset-x-check-bad reset-x-netlist reset-x-netlist-bad reset-race-check reset-race-check-bad \
	lane-scan-sim lane-scan-sim-bad
CI_TARGETS += lane-m256-place lane-m256-equiv lane-m256-early lane-m256-check

# The derivative's bench, coverage and mutants, which count the logic that only MAP_SETS = 256 turns on.
.PHONY: function-check-m256
function-check-m256:
	signoff run -j 4 signoff/dpd_top_m256.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/function_m256

CI_TARGETS += function-check-m256
.PHONY: ci
# Each top's synthesis reads its lane's timing view by its absolute path, so both lanes are built first.
# Three targets run side by side, each with 4 threads, so that both designs fit in CI's time.
ci:
	$(MAKE) lane-views
	$(MAKE) lane-m256-views
	$(MAKE) -j 3 $(CI_TARGETS)
