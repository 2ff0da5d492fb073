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
-include flow/handoff.mk
-include flow/spares.mk
-include flow/lane_tests.mk
-include flow/estimate.mk
-include flow/power.mk

# LANE PARTITION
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
LANE_LAYOUT_ENV := RESULTS_DIR=$(LANE_DIR) SDC_FILE=$(LANE_SDC)
LANE_COMMON := tools/tools.mk flow/lane_libraries.tcl $(LANE_SDC)

LANE_VIEWS := $(LANE_DIR)/dpd_lane.lef $(LANE_DIR)/dpd_lane_ss.lib $(LANE_DIR)/dpd_lane_tt.lib $(LANE_DIR)/dpd_lane_ff.lib

.PHONY: lane lane-synth lane-floorplan lane-pdn lane-place lane-groute lane-cts lane-route lane-eco lane-gds lane-abstract \
	lane-views lane-equiv lane-early lane-signoff-timing lane-signoff lane-clean
lane: lane-gds lane-views
lane-synth: $(LANE_DIR)/synth.v
lane-floorplan: $(LANE_DIR)/1_floorplan.odb
lane-pdn: $(LANE_DIR)/2_pdn.odb
lane-place: $(LANE_DIR)/3_place.odb
lane-groute: $(LANE_DIR)/groute.rpt
lane-cts: $(LANE_DIR)/4_cts.odb
lane-route: $(LANE_DIR)/5_route.odb
lane-eco: $(LANE_DIR)/6_eco.odb
lane-gds: $(LANE_DIR)/final.gds
lane-abstract: $(LANE_DIR)/dpd_lane.lef
lane-views: $(LANE_VIEWS)
lane-equiv: $(LANE_DIR)/equiv/report.json

# Clock gates take up to 24 registers with a tree behind them, and switching is priced by the workload's
# activity at the lane's ports (Power recovery of release 1.4).
LANE_SYNTH_WORDS := reset=rst_n gate_bits=24 activity=$(LANE_ACTIVITY) scope=$(LANE_ACTIVITY_SCOPE) power=1 \
	$(LANE_RTL)
$(eval $(call content_stamp,$(LANE_DIR)/synth.stamp,$(LANE_RTL) $(LANE_ACTIVITY) $(LANE_SDC) tools/synth.tcl tools/tools.mk,$(LANE_SYNTH_WORDS)))
$(LANE_DIR)/synth.v: $(LANE_DIR)/synth.stamp
	$(call synthesize,dpd_lane,$(LANE_DIR),$(LANE_SDC),$(LANE_SYNTH_WORDS))

$(eval $(call content_stamp,$(LANE_DIR)/floorplan.stamp,$(LANE_DIR)/synth.v flow/lane_floorplan.tcl flow/scan_swap.tcl $(LANE_COMMON),$(LANE_LAYOUT_ENV)))
$(LANE_DIR)/1_floorplan.odb: $(LANE_DIR)/floorplan.stamp
	$(LANE_LAYOUT_ENV) $(call layout,flow/lane_floorplan.tcl,$(LANE_DIR)/1_floorplan.log)

$(eval $(call content_stamp,$(LANE_DIR)/pdn.stamp,$(LANE_DIR)/1_floorplan.odb flow/lane_pdn.tcl $(LANE_COMMON),$(LANE_LAYOUT_ENV)))
$(LANE_DIR)/2_pdn.odb: $(LANE_DIR)/pdn.stamp
	$(LANE_LAYOUT_ENV) $(call layout,flow/lane_pdn.tcl,$(LANE_DIR)/2_pdn.log)

$(eval $(call content_stamp,$(LANE_DIR)/place.stamp,$(LANE_DIR)/2_pdn.odb flow/lane_place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spares.txt $(LANE_COMMON),$(LANE_LAYOUT_ENV)))
$(LANE_DIR)/3_place.odb $(LANE_DIR)/placed.def $(LANE_DIR)/placed.v &: $(LANE_DIR)/place.stamp
	$(LANE_LAYOUT_ENV) $(call layout,flow/lane_place.tcl,$(LANE_DIR)/3_place.log)

$(eval $(call content_stamp,$(LANE_DIR)/groute.stamp,$(LANE_DIR)/3_place.odb flow/lane_groute.tcl $(LANE_COMMON),$(LANE_LAYOUT_ENV)))
$(LANE_DIR)/groute.rpt: $(LANE_DIR)/groute.stamp
	$(LANE_LAYOUT_ENV) $(call layout,flow/lane_groute.tcl,$(LANE_DIR)/groute.log)

$(eval $(call content_stamp,$(LANE_DIR)/cts.stamp,$(LANE_DIR)/3_place.odb flow/lane_cts.tcl flow/spare_clocks.tcl flow/lane_reports.tcl $(LANE_COMMON),$(LANE_LAYOUT_ENV)))
$(LANE_DIR)/4_cts.odb: $(LANE_DIR)/cts.stamp
	$(LANE_LAYOUT_ENV) $(call layout,flow/lane_cts.tcl,$(LANE_DIR)/4_cts.log)

$(eval $(call content_stamp,$(LANE_DIR)/route.stamp,$(LANE_DIR)/4_cts.odb flow/lane_route.tcl flow/route_checks.tcl flow/decap.tcl flow/decap_cells.tcl flow/decap_cells.csv flow/lane_reports.tcl $(LANE_COMMON),$(LANE_LAYOUT_ENV)))
$(LANE_DIR)/5_route.odb: $(LANE_DIR)/route.stamp
	$(LANE_LAYOUT_ENV) $(call layout,flow/lane_route.tcl,$(LANE_DIR)/5_route.log)

# The last timing fixes on extracted wires, fill and the routed outputs.
LANE_ROUTED := $(LANE_DIR)/6_eco.odb $(LANE_DIR)/final.def $(LANE_DIR)/final.v $(LANE_DIR)/final.sdc $(LANE_DIR)/final.spef
$(eval $(call content_stamp,$(LANE_DIR)/eco.stamp,$(LANE_DIR)/5_route.odb flow/lane_eco.tcl flow/route_checks.tcl flow/decap_report.tcl flow/decap_cells.tcl flow/decap_cells.csv tools/eco_repair.tcl flow/lane_reports.tcl $(LANE_COMMON),$(LANE_LAYOUT_ENV)))
$(LANE_ROUTED) &: $(LANE_DIR)/eco.stamp
	$(LANE_LAYOUT_ENV) $(call layout,flow/lane_eco.tcl,$(LANE_DIR)/6_eco.log)

# GDS of the routed lane, the kit's cells streamed as instances. KLayout is an open tool, so it is run here.
LANE_PYTHON := $(or $(PYTHON_EXE),python3)
LANE_SRAMS := fakeram7_64x256 fakeram_256x128
LANE_GDS_WORDS := $(LANE_DIR)/final.def $(LANE_DIR)/final.gds --flavors R L \
	--lef $(foreach sram,$(LANE_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) --no-layout $(LANE_SRAMS)
$(eval $(call content_stamp,$(LANE_DIR)/gds.stamp,$(LANE_DIR)/final.def flow/gds_merge.py,$(LANE_GDS_WORDS)))
$(LANE_DIR)/final.gds: $(LANE_DIR)/gds.stamp
	$(LANE_PYTHON) flow/gds_merge.py $(LANE_GDS_WORDS) > $(LANE_DIR)/gds.log 2>&1 || { tail -30 $(LANE_DIR)/gds.log; exit 1; }

# Abstract of the routed lane for the top.
$(eval $(call content_stamp,$(LANE_DIR)/abstract.stamp,$(LANE_DIR)/6_eco.odb flow/lane_abstract.tcl flow/lane_abstract_pins.py,$(LANE_LAYOUT_ENV)))
$(LANE_DIR)/dpd_lane.lef: $(LANE_DIR)/abstract.stamp
	$(LANE_LAYOUT_ENV) $(call layout,flow/lane_abstract.tcl,$(LANE_DIR)/abstract.log)
	$(LANE_PYTHON) flow/lane_abstract_pins.py $@ >> $(LANE_DIR)/abstract.log

# Timing views, one session a corner, from the constraints without driving cells.
LANE_VIEW_INPUTS := $(LANE_DIR)/6_eco.odb $(LANE_DIR)/final.spef flow/lane_views.tcl $(LANE_COMMON)
$(foreach view,ss tt ff,$(eval $(call content_stamp,$(LANE_DIR)/views_$(view).stamp,$(LANE_VIEW_INPUTS),$(LANE_LAYOUT_ENV) $(view))))
$(LANE_DIR)/dpd_lane_%.lib: $(LANE_DIR)/views_%.stamp
	$(LANE_LAYOUT_ENV) LANE_VIEW_CORNER=$* SDC_NO_DRIVERS=1 $(call layout,flow/lane_views.tcl,$(LANE_DIR)/views_$*.log)

# The placed netlist, scan and repairs included, against the RTL.
LANE_EQUIV_WORDS := top=dpd_lane work=$(LANE_DIR)/equiv netlist=$(LANE_DIR)/placed.v stages=$(LANE_DIR)/stages \
	lib=$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib lib=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LANE_RTL)
$(eval $(call content_stamp,$(LANE_DIR)/equiv.stamp,$(LANE_DIR)/placed.v $(LANE_RTL) tools/equiv.sh tools/tools.mk,$(LANE_EQUIV_WORDS)))
$(LANE_DIR)/equiv/report.json: $(LANE_DIR)/equiv.stamp
	$(call prove,$(LANE_EQUIV_WORDS))

# Constraints and taps of the placed lane, before routing.
lane-early: $(LANE_DIR)/placed.def
	signoff run -j 4 $(LANE_SIGNOFF) --early $(LANE_DIR)/placed.def

# Slack, limits and clock trees of the routed lane, in a few minutes, between layouts.
lane-signoff-timing: $(LANE_DIR)/final.gds $(LANE_DIR)/final.def
	signoff run -j 4 $(LANE_SIGNOFF) --only slack,electrical,clocks --out $(LANE_DIR)/signoff_timing

# Every check of sign-off on the routed lane; one such run at a time, since it takes much memory.
lane-signoff: $(LANE_DIR)/final.gds $(LANE_DIR)/final.def
	signoff run -j 4 $(LANE_SIGNOFF)

lane-clean:
	rm -rf $(LANE_DIR)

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

# DECAP CELLS
# The kit's decap cells measured in ngspice. The committed table must equal a fresh run.
.PHONY: decap-cells
decap-cells:
	flow/decap_cells.sh build/decap_cells build/decap_cells/decap_cells.csv
	cmp build/decap_cells/decap_cells.csv flow/decap_cells.csv

# FLOORPLAN CHECK
# The placed and the routed lane against the floorplan and scan targets, then bad copies of the placed lane,
# each of which the check must fail for its own reason.
CHECK_DIR := build/check
CHECK_PNR := openroad -no_init -threads 2 -exit
LANE_CHECK_ENV := LANE_ABSTRACT=$(LANE_DIR)/dpd_lane.lef PHY_LEF=views/dpd_txphy.lef \
	LANE_FLOW_SCRIPTS="$(wildcard flow/lane_*.tcl)"

.PHONY: lane-check lane-check-bad
lane-check: $(LANE_DIR)/placed.def $(LANE_DIR)/final.def $(LANE_DIR)/dpd_lane.lef views/dpd_txphy.lef
	@mkdir -p $(CHECK_DIR)
	@status=0; for stage in placed final; do \
		echo "$(LANE_DIR)/$$stage.def"; \
		LANE_DEF=$(LANE_DIR)/$$stage.def $(LANE_CHECK_ENV) $(CHECK_PNR) flow/check_floorplan.tcl \
			> $(CHECK_DIR)/$$stage.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL) ' $(CHECK_DIR)/$$stage.log || { tail -5 $(CHECK_DIR)/$$stage.log; status=1; }; \
	done; exit $$status

lane-check-bad: $(LANE_DIR)/placed.def $(LANE_DIR)/dpd_lane.lef views/dpd_txphy.lef
	tests/lane_check_bad.sh $(LANE_DIR)/placed.def $(LANE_DIR)/dpd_lane.lef $(CHECK_DIR)/bad $(CHECK_PNR)

# SCAN SHIFT AND RESET SIMULATIONS
# The scan shift runs every chain of a routed netlist, as traced from that netlist. The reset check runs the
# RTL through both resets from X. Each has bad copies that it must fail.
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

top-scan-sim: build/dpd_top/final.v $(LANE_DIR)/final.v
	SCAN_MODELS="$(TOP_SCAN_MODELS)" tests/scan_shift.sh $(SIM_DIR)/top_scan dpd_top 0-19 $^ -- $(SIMULATE)

reset-x-check: $(RESET_X_SOURCES) tests/reset_x_tb.sv
	tests/bench_check.sh $(SIM_DIR)/reset_x tests/reset_x_tb.sv "reset X check" $(RESET_X_SOURCES) -- $(SIMULATE)

reset-x-check-bad: $(RESET_X_SOURCES) tests/reset_x_tb.sv
	tests/reset_x_bad.sh $(SIM_DIR)/reset_x_bad $(RESET_X_SOURCES) -- $(SIMULATE)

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
	lane-swap-check lane-swap-check-bad lane-power-breakdown lane-power-breakdown-bad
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
	reset-x-check reset-x-check-bad lane-scan-sim lane-scan-sim-bad
.PHONY: ci
# The top's synthesis reads the lane's timing view by its absolute path, so the lane is built first.
ci:
	$(MAKE) lane-views
	$(MAKE) $(CI_TARGETS)
