# TOP LEVEL
# Synthesis takes dpd_lane and the PHY as black boxes. Layout reads the lane's abstract and its timing views.
TOP_DIR := build/dpd_top
TOP_SDC := constraints/dpd_top.sdc

# Lane outputs are named by their absolute paths. Make then takes them as plain files, whose content is
# hashed into the stamps, and never runs the lane's own rules for a top target.
LANE_OUTPUTS := $(abspath build/dpd_lane)
LANE_LEF ?= $(LANE_OUTPUTS)/dpd_lane.lef
LANE_LIB ?= $(LANE_OUTPUTS)/dpd_lane_ss.lib
LANE_LIB_FAST ?= $(LANE_OUTPUTS)/dpd_lane_ff.lib
LANE_GDS ?= $(LANE_OUTPUTS)/final.gds

TOP_PACKAGES := $(wildcard rtl/*_pkg.sv)
TOP_RTL := $(TOP_PACKAGES) $(filter-out $(TOP_PACKAGES),$(wildcard rtl/*.sv))
PHY_VIEWS := views/dpd_txphy.lef views/dpd_txphy_ss.lib views/dpd_txphy_tt.lib views/dpd_txphy_ff.lib
TOP_WORDS := blackbox=dpd_lane blackbox=dpd_txphy lib=views/dpd_txphy_ss.lib lib=$(LANE_LIB) $(TOP_RTL)

TOP_LAYOUT_ENV := TOP_BUILD=$(TOP_DIR) TOP_NETLIST=$(TOP_DIR)/synth.v TOP_SDC=$(TOP_SDC) LANE_LEF=$(LANE_LEF) \
	LANE_LIB=$(LANE_LIB) LANE_LIB_FAST=$(LANE_LIB_FAST)
TOP_COMMON := tools/tools.mk flow/top_libraries.tcl flow/top_lefs.tcl flow/top_reports.tcl $(TOP_SDC) $(PHY_VIEWS) $(LANE_LEF) \
	$(LANE_LIB) $(LANE_LIB_FAST)

.PHONY: top top-views top-synth top-floorplan top-pdn top-place top-groute top-cts top-route top-eco top-gds top-early \
	top-signoff-timing top-clean
top: top-gds
top-views: $(PHY_VIEWS)
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/place.odb
top-groute: $(TOP_DIR)/groute.rpt
top-cts: $(TOP_DIR)/cts.odb
top-route: $(TOP_DIR)/route.odb
top-eco: $(TOP_DIR)/eco.odb
top-gds: $(TOP_DIR)/final.gds

$(PHY_VIEWS) &: views/dpd_txphy_views.tcl
	tclsh $<

$(eval $(call content_stamp,$(TOP_DIR)/synth.stamp,$(TOP_RTL) $(TOP_SDC) views/dpd_txphy_ss.lib $(LANE_LIB) tools/synth.tcl tools/tools.mk,$(TOP_WORDS)))
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	$(call synthesize,dpd_top,$(TOP_DIR),$(TOP_SDC),$(TOP_WORDS))

$(eval $(call content_stamp,$(TOP_DIR)/floorplan.stamp,$(TOP_DIR)/synth.v flow/top_floorplan.tcl flow/scan_swap.tcl $(TOP_COMMON),$(TOP_LAYOUT_ENV)))
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(TOP_LAYOUT_ENV) $(call layout,flow/top_floorplan.tcl,$(TOP_DIR)/floorplan.log)

$(eval $(call content_stamp,$(TOP_DIR)/pdn.stamp,$(TOP_DIR)/floorplan.odb flow/top_pdn.tcl $(TOP_COMMON),$(TOP_LAYOUT_ENV)))
$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.stamp
	$(TOP_LAYOUT_ENV) $(call layout,flow/top_pdn.tcl,$(TOP_DIR)/pdn.log)

$(eval $(call content_stamp,$(TOP_DIR)/place.stamp,$(TOP_DIR)/pdn.odb flow/top_place.tcl flow/top_scan.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spares.txt $(TOP_COMMON),$(TOP_LAYOUT_ENV)))
$(TOP_DIR)/place.odb $(TOP_DIR)/place.def $(TOP_DIR)/place.v &: $(TOP_DIR)/place.stamp
	$(TOP_LAYOUT_ENV) $(call layout,flow/top_place.tcl,$(TOP_DIR)/place.log)

$(eval $(call content_stamp,$(TOP_DIR)/groute.stamp,$(TOP_DIR)/place.odb flow/top_groute.tcl $(TOP_COMMON),$(TOP_LAYOUT_ENV)))
$(TOP_DIR)/groute.rpt: $(TOP_DIR)/groute.stamp
	$(TOP_LAYOUT_ENV) $(call layout,flow/top_groute.tcl,$(TOP_DIR)/groute.log)

$(eval $(call content_stamp,$(TOP_DIR)/cts.stamp,$(TOP_DIR)/place.odb flow/top_cts.tcl flow/spare_clocks.tcl $(TOP_COMMON),$(TOP_LAYOUT_ENV)))
$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp
	$(TOP_LAYOUT_ENV) $(call layout,flow/top_cts.tcl,$(TOP_DIR)/cts.log)

$(eval $(call content_stamp,$(TOP_DIR)/route.stamp,$(TOP_DIR)/cts.odb flow/top_route.tcl flow/route_checks.tcl flow/decap.tcl flow/decap_cells.tcl flow/decap_cells.csv $(TOP_COMMON),$(TOP_LAYOUT_ENV)))
$(TOP_DIR)/route.odb: $(TOP_DIR)/route.stamp
	$(TOP_LAYOUT_ENV) $(call layout,flow/top_route.tcl,$(TOP_DIR)/route.log)

# The last timing fixes on extracted wires, fill and the routed outputs.
TOP_ROUTED := $(TOP_DIR)/eco.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.sdc $(TOP_DIR)/final.spef
$(eval $(call content_stamp,$(TOP_DIR)/eco.stamp,$(TOP_DIR)/route.odb flow/top_eco.tcl flow/route_checks.tcl flow/decap_report.tcl flow/decap_cells.tcl flow/decap_cells.csv tools/eco_repair.tcl $(TOP_COMMON),$(TOP_LAYOUT_ENV)))
$(TOP_ROUTED) &: $(TOP_DIR)/eco.stamp
	$(TOP_LAYOUT_ENV) $(call layout,flow/top_eco.tcl,$(TOP_DIR)/eco.log)

# GDS of the routed top with the kit's cells and the lanes' own GDS. KLayout is an open tool, so it is run here.
TOP_PYTHON := $(or $(PYTHON_EXE),python3)
TOP_SRAMS := fakeram_256x64 fakeram7_256x32
TOP_GDS_WORDS := $(TOP_DIR)/final.def $(TOP_DIR)/final.gds --flavors R L SL \
	--lef $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) views/dpd_txphy.lef $(LANE_LEF) \
	--partition $(LANE_GDS) --no-layout $(TOP_SRAMS) dpd_txphy
$(eval $(call content_stamp,$(TOP_DIR)/gds.stamp,$(TOP_DIR)/final.def $(LANE_GDS) $(LANE_LEF) views/dpd_txphy.lef flow/gds_merge.py,$(TOP_GDS_WORDS)))
$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.stamp
	$(TOP_PYTHON) flow/gds_merge.py $(TOP_GDS_WORDS) > $(TOP_DIR)/gds.log 2>&1 || { tail -30 $(TOP_DIR)/gds.log; exit 1; }

# Constraints and taps of the placed top, before the clock tree.
top-early: $(TOP_DIR)/place.def
	signoff run -j 4 signoff/dpd_top.toml --early $(TOP_DIR)/place.def --out build/signoff/dpd_top.early_place

# Slack, limits and clock trees of the routed top, between layouts.
top-signoff-timing: $(TOP_DIR)/final.gds $(TOP_DIR)/final.def
	signoff run -j 4 signoff/dpd_top.toml --only slack,electrical,clocks --out build/signoff/dpd_top.timing

top-clean:
	rm -rf $(TOP_DIR)
