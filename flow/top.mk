# TOP LEVEL
# Synthesis takes dpd_lane and the PHY as black boxes. Layout reads the lane's abstract and its timing views.
TOP_DIR := build/dpd_top
TOP_CELL := dpd_top
TOP_SDC := constraints/dpd_top.sdc
TOP_SIGNOFF := signoff/dpd_top.toml

# Lane outputs are named by their absolute paths. Make then takes them as plain files, whose content is
# hashed into the stamps, and never runs the lane's own rules for a top target.
LANE_OUTPUTS := $(abspath build/dpd_lane)
LANE_LEF ?= $(LANE_OUTPUTS)/dpd_lane.lef
LANE_LIB ?= $(LANE_OUTPUTS)/dpd_lane_ss.lib
LANE_LIB_FAST ?= $(LANE_OUTPUTS)/dpd_lane_ff.lib
LANE_GDS ?= $(LANE_OUTPUTS)/final.gds

# The derivative's own modules stay out of the base's file list.
TOP_DERIVATIVE_RTL := rtl/dpd_lane_m256.sv rtl/dpd_top_m256.sv rtl/dpd_sram_256x256.sv
TOP_PACKAGES := $(wildcard rtl/*_pkg.sv)
TOP_RTL := $(TOP_PACKAGES) $(filter-out $(TOP_PACKAGES) $(TOP_DERIVATIVE_RTL),$(wildcard rtl/*.sv))
PHY_VIEWS := views/dpd_txphy.lef views/dpd_txphy_ss.lib views/dpd_txphy_tt.lib views/dpd_txphy_ff.lib
TOP_WORDS := blackbox=dpd_lane blackbox=dpd_txphy lib=views/dpd_txphy_ss.lib lib=$(LANE_LIB) $(TOP_RTL)
TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_SDC) views/dpd_txphy_ss.lib $(LANE_LIB) tools/synth.tcl tools/tools.mk

TOP_LAYOUT_ENV := TOP_BUILD=$(TOP_DIR) TOP_CELL=$(TOP_CELL) TOP_NETLIST=$(TOP_DIR)/synth.v TOP_SDC=$(TOP_SDC) \
	LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB) LANE_LIB_FAST=$(LANE_LIB_FAST)
TOP_COMMON := tools/tools.mk flow/top_libraries.tcl flow/top_lefs.tcl flow/top_reports.tcl $(TOP_SDC) $(PHY_VIEWS) $(LANE_LEF) \
	$(LANE_LIB) $(LANE_LIB_FAST)

# GDS of the routed top with the kit's cells and the lanes' own GDS. KLayout is an open tool, so it is run here.
TOP_PYTHON := $(or $(PYTHON_EXE),python3)
TOP_SRAMS := fakeram_256x64 fakeram7_256x32
TOP_GDS_WORDS := $(TOP_DIR)/final.def $(TOP_DIR)/final.gds --flavors R L SL \
	--lef $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) views/dpd_txphy.lef $(LANE_LEF) \
	--partition $(LANE_GDS) --no-layout $(TOP_SRAMS) dpd_txphy
TOP_GDS_INPUTS := $(TOP_DIR)/final.def $(LANE_GDS) $(LANE_LEF) views/dpd_txphy.lef flow/gds_merge.py

.PHONY: top-views
top-views: $(PHY_VIEWS)

$(PHY_VIEWS) &: views/dpd_txphy_views.tcl
	tclsh $<

# STAGES
# $(call top_flow,TARGET,SETTINGS): the stages of a top in the folder SETTINGS_DIR, with make targets TARGET,
# TARGET-synth, TARGET-floorplan and so on. The settings are SETTINGS_CELL, _SDC, _SIGNOFF, _WORDS,
# _SYNTH_INPUTS, _LAYOUT_ENV, _COMMON, _GDS_WORDS and _GDS_INPUTS. The derivative's top takes the same rules.
define top_flow
.PHONY: $(1) $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-groute $(1)-cts $(1)-route $(1)-eco $(1)-gds \
	$(1)-early $(1)-signoff-timing $(1)-clean
$(1): $(1)-gds
$(1)-synth: $($(2)_DIR)/synth.v
$(1)-floorplan: $($(2)_DIR)/floorplan.odb
$(1)-pdn: $($(2)_DIR)/pdn.odb
$(1)-place: $($(2)_DIR)/place.odb
$(1)-groute: $($(2)_DIR)/groute.rpt
$(1)-cts: $($(2)_DIR)/cts.odb
$(1)-route: $($(2)_DIR)/route.odb
$(1)-eco: $($(2)_DIR)/eco.odb
$(1)-gds: $($(2)_DIR)/final.gds

$$(eval $$(call content_stamp,$($(2)_DIR)/synth.stamp,$($(2)_SYNTH_INPUTS),$($(2)_WORDS)))
$($(2)_DIR)/synth.v: $($(2)_DIR)/synth.stamp
	$$(call synthesize,$($(2)_CELL),$($(2)_DIR),$($(2)_SDC),$($(2)_WORDS))

$$(eval $$(call content_stamp,$($(2)_DIR)/floorplan.stamp,$($(2)_DIR)/synth.v flow/top_floorplan.tcl flow/scan_swap.tcl $($(2)_COMMON),$($(2)_LAYOUT_ENV)))
$($(2)_DIR)/floorplan.odb: $($(2)_DIR)/floorplan.stamp
	$($(2)_LAYOUT_ENV) $$(call layout,flow/top_floorplan.tcl,$($(2)_DIR)/floorplan.log)

$$(eval $$(call content_stamp,$($(2)_DIR)/pdn.stamp,$($(2)_DIR)/floorplan.odb flow/top_pdn.tcl $($(2)_COMMON),$($(2)_LAYOUT_ENV)))
$($(2)_DIR)/pdn.odb: $($(2)_DIR)/pdn.stamp
	$($(2)_LAYOUT_ENV) $$(call layout,flow/top_pdn.tcl,$($(2)_DIR)/pdn.log)

$$(eval $$(call content_stamp,$($(2)_DIR)/place.stamp,$($(2)_DIR)/pdn.odb flow/top_place.tcl flow/top_scan.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spares.txt $($(2)_COMMON),$($(2)_LAYOUT_ENV)))
$($(2)_DIR)/place.odb $($(2)_DIR)/place.def $($(2)_DIR)/place.v &: $($(2)_DIR)/place.stamp
	$($(2)_LAYOUT_ENV) $$(call layout,flow/top_place.tcl,$($(2)_DIR)/place.log)

$$(eval $$(call content_stamp,$($(2)_DIR)/groute.stamp,$($(2)_DIR)/place.odb flow/top_groute.tcl $($(2)_COMMON),$($(2)_LAYOUT_ENV)))
$($(2)_DIR)/groute.rpt: $($(2)_DIR)/groute.stamp
	$($(2)_LAYOUT_ENV) $$(call layout,flow/top_groute.tcl,$($(2)_DIR)/groute.log)

$$(eval $$(call content_stamp,$($(2)_DIR)/cts.stamp,$($(2)_DIR)/place.odb flow/top_cts.tcl flow/spare_clocks.tcl $($(2)_COMMON),$($(2)_LAYOUT_ENV)))
$($(2)_DIR)/cts.odb: $($(2)_DIR)/cts.stamp
	$($(2)_LAYOUT_ENV) $$(call layout,flow/top_cts.tcl,$($(2)_DIR)/cts.log)

$$(eval $$(call content_stamp,$($(2)_DIR)/route.stamp,$($(2)_DIR)/cts.odb flow/top_route.tcl flow/route_checks.tcl flow/decap.tcl flow/decap_cells.tcl flow/decap_cells.csv $($(2)_COMMON),$($(2)_LAYOUT_ENV)))
$($(2)_DIR)/route.odb: $($(2)_DIR)/route.stamp
	$($(2)_LAYOUT_ENV) $$(call layout,flow/top_route.tcl,$($(2)_DIR)/route.log)

# The last timing fixes on extracted wires, fill and the routed outputs.
$$(eval $$(call content_stamp,$($(2)_DIR)/eco.stamp,$($(2)_DIR)/route.odb flow/top_eco.tcl flow/route_checks.tcl flow/decap_report.tcl flow/decap_cells.tcl flow/decap_cells.csv tools/eco_repair.tcl $($(2)_COMMON),$($(2)_LAYOUT_ENV)))
$($(2)_DIR)/eco.odb $($(2)_DIR)/final.def $($(2)_DIR)/final.v $($(2)_DIR)/final.sdc $($(2)_DIR)/final.spef &: $($(2)_DIR)/eco.stamp
	$($(2)_LAYOUT_ENV) $$(call layout,flow/top_eco.tcl,$($(2)_DIR)/eco.log)

$$(eval $$(call content_stamp,$($(2)_DIR)/gds.stamp,$($(2)_GDS_INPUTS),$($(2)_GDS_WORDS)))
$($(2)_DIR)/final.gds: $($(2)_DIR)/gds.stamp
	$$(TOP_PYTHON) flow/gds_merge.py $($(2)_GDS_WORDS) > $($(2)_DIR)/gds.log 2>&1 || { tail -30 $($(2)_DIR)/gds.log; exit 1; }

# Constraints and taps of the placed top, before the clock tree.
$(1)-early: $($(2)_DIR)/place.def
	signoff run -j 4 $($(2)_SIGNOFF) --early $($(2)_DIR)/place.def --out build/signoff/$($(2)_CELL).early_place

# Slack, limits and clock trees of the routed top, between layouts.
$(1)-signoff-timing: $($(2)_DIR)/final.gds $($(2)_DIR)/final.def
	signoff run -j 4 $($(2)_SIGNOFF) --only slack,electrical,clocks --out build/signoff/$($(2)_CELL).timing

$(1)-clean:
	rm -rf $($(2)_DIR)
endef

$(eval $(call top_flow,top,TOP))
