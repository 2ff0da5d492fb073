# RELEASE 1.3: FUNCTIONAL ECO AT THE TOP
# The change is a patch over a copy of the sources. Release 1.2's routed top is its base: the patch stage
# rewires free spares of that database, and only the nets that it changes are routed.
ECO_DIR := build/dpd_top_eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/dpd_top_eco.patch
ECO_SOURCES := $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard models/*.sv)

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO_DIR)/synth.v

# The copy is made afresh whenever the sources or the patch change
$(eval $(call content_stamp,$(ECO_DIR)/src.stamp,$(ECO_SOURCES) $(ECO_PATCH),eco source copy))
$(ECO_SRC)/patched: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb models $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_DIR)/patch.log
	touch $@

ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_WORDS := blackbox=dpd_lane blackbox=dpd_txphy lib=views/dpd_txphy_ss.lib lib=$(LANE_LIB) $(ECO_RTL)

$(eval $(call content_stamp,$(ECO_DIR)/synth.stamp,$(ECO_SRC)/patched $(TOP_RTL) $(ECO_PATCH) $(TOP_SDC) views/dpd_txphy_ss.lib $(LANE_LIB) tools/synth.tcl tools/tools.mk,$(ECO_WORDS)))
$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp
	$(call synthesize,dpd_top,$(ECO_DIR),$(TOP_SDC),$(ECO_WORDS))

# LAYOUT
# The patch stage writes the patched database with the changed nets unrouted and lists those nets. The
# route stage routes them alone, holding every other net, and the splice puts their wiring into the
# patched DEF, which is the layout. The last stage writes the netlist, constraints and parasitics.
ECO_LAYOUT_ENV := ECO_BUILD=$(ECO_DIR) ECO_BASE_DB=$(TOP_DIR)/eco.odb TOP_SDC=$(TOP_SDC) LANE_LEF=$(LANE_LEF) \
	LANE_LIB=$(LANE_LIB) LANE_LIB_FAST=$(LANE_LIB_FAST)
ECO_PYTHON := $(or $(PYTHON_EXE),python3)

.PHONY: eco eco-patch eco-route eco-gds
eco: eco-gds
eco-patch: $(ECO_DIR)/patched.def
eco-route: $(ECO_DIR)/final.def
eco-gds: $(ECO_DIR)/final.gds

$(eval $(call content_stamp,$(ECO_DIR)/patch.stamp,$(TOP_DIR)/eco.odb flow/top_eco_patch.tcl flow/spare_list.tcl flow/spares.txt,$(ECO_LAYOUT_ENV)))
$(ECO_DIR)/patched.odb $(ECO_DIR)/patched.def $(ECO_DIR)/patch_nets.txt &: $(ECO_DIR)/patch.stamp
	$(ECO_LAYOUT_ENV) $(call layout,flow/top_eco_patch.tcl,$(ECO_DIR)/patch.log)

$(eval $(call content_stamp,$(ECO_DIR)/route.stamp,$(ECO_DIR)/patched.def $(ECO_DIR)/patch_nets.txt flow/top_eco_route.tcl flow/eco_splice.py $(TOP_COMMON),$(ECO_LAYOUT_ENV)))
$(ECO_DIR)/final.def: $(ECO_DIR)/route.stamp
	$(ECO_LAYOUT_ENV) ECO_DEF=$(ECO_DIR)/patched.def ECO_NETS=$(ECO_DIR)/patch_nets.txt ECO_OUT=$(ECO_DIR)/route \
		$(call layout,flow/top_eco_route.tcl,$(ECO_DIR)/route.log)
	$(ECO_PYTHON) flow/eco_splice.py $(ECO_DIR)/patched.def $(ECO_DIR)/route/routed.def $(ECO_DIR)/patch_nets.txt \
		$@ > $(ECO_DIR)/splice.log 2>&1 || { cat $(ECO_DIR)/splice.log; rm -f $@; exit 1; }

ECO_ROUTED := $(ECO_DIR)/eco.odb $(ECO_DIR)/final.v $(ECO_DIR)/final.sdc $(ECO_DIR)/final.spef
$(eval $(call content_stamp,$(ECO_DIR)/final.stamp,$(ECO_DIR)/final.def flow/top_eco_final.tcl $(TOP_COMMON),$(ECO_LAYOUT_ENV)))
$(ECO_ROUTED) &: $(ECO_DIR)/final.stamp
	$(ECO_LAYOUT_ENV) $(call layout,flow/top_eco_final.tcl,$(ECO_DIR)/final.log)

ECO_GDS_WORDS := $(subst $(TOP_DIR)/,$(ECO_DIR)/,$(TOP_GDS_WORDS))
$(eval $(call content_stamp,$(ECO_DIR)/gds.stamp,$(ECO_DIR)/final.def $(LANE_GDS) $(LANE_LEF) views/dpd_txphy.lef flow/gds_merge.py,$(ECO_GDS_WORDS)))
$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.stamp $(ECO_ROUTED)
	$(TOP_PYTHON) flow/gds_merge.py $(ECO_GDS_WORDS) > $(ECO_DIR)/gds.log 2>&1 || { tail -30 $(ECO_DIR)/gds.log; exit 1; }

# OWN CHECKS ON THE ECO
# Flat timing and the summed IR drop read the ECO's layout and its sign-off reports, the top scan shift runs
# on its netlist and the four-state reset run on the patched RTL. Release 1.3 is handed off from the ECO's
# database, into a folder of its own.
ECO_SIGNOFF_DIR := build/signoff/dpd_top_eco
ECO_IR_ENV := TOP_DIR=$(ECO_DIR) TOP_CONFIG=signoff/dpd_top_eco.toml POWER_TABLE=$(ECO_SIGNOFF_DIR)/power/instances.tsv
ECO_RESET_X_SOURCES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(BENCH_RTL)) $(ECO_SRC)/tb/dpd_phy_pkg.sv $(BENCH_MODELS) \
	$(BENCH_CELLS)
ECO_HANDOFF := HANDOFF_DIR=build/handoff_eco HANDOFF_TOP=$(ECO_DIR) HANDOFF_TOP_LOG=$(ECO_DIR)/final.log

.PHONY: eco-flat-timing eco-flat-timing-bad eco-ir-levels eco-ir-levels-bad eco-top-scan-sim eco-reset-x-check \
	eco-handoff eco-handoff-check eco-handoff-check-bad
eco-flat-timing: $(ECO_DIR)/final.spef build/dpd_lane/final.spef
	TOP_DIR=$(ECO_DIR) tests/flat_timing.sh build/own_flat_eco

eco-flat-timing-bad: $(ECO_DIR)/final.spef build/dpd_lane/final.spef
	TOP_DIR=$(ECO_DIR) tests/flat_timing_bad.sh build/own_flat_eco/bad

eco-ir-levels:
	$(ECO_IR_ENV) tests/ir_levels.sh build/own_ir_eco

eco-ir-levels-bad:
	$(ECO_IR_ENV) tests/ir_levels_bad.sh build/own_ir_eco/bad

eco-top-scan-sim: $(ECO_DIR)/final.v build/dpd_lane/final.v
	SCAN_MODELS="$(TOP_SCAN_MODELS)" tests/scan_shift.sh $(SIM_DIR)/top_scan_eco dpd_top 0-19 $^ -- $(SIMULATE)

eco-reset-x-check: $(ECO_SRC)/patched tests/reset_x_tb.sv
	tests/reset_x_check.sh $(SIM_DIR)/reset_x_eco $(ECO_RESET_X_SOURCES) -- $(SIMULATE)

eco-handoff: $(ECO_ROUTED) $(ECO_DIR)/final.gds
	$(MAKE) $(ECO_HANDOFF) handoff

eco-handoff-check:
	$(MAKE) $(ECO_HANDOFF) handoff-check

eco-handoff-check-bad:
	$(MAKE) $(ECO_HANDOFF) handoff-check-bad

# DRC OF THE REROUTED WINDOWS
# Sign-off's DRC of the top checks a sample of its 10 um windows, drawn towards those with more wires. Further
# draws of the ECO's GDS, each with its own seed and folder, must together with the whole run's draw cover
# every window that a rerouted net crosses. The seeds are those that the record of release 1.3 names.
ECO_DRC_SEEDS ?= 11 12 16 17 22
ECO_DRC_RUNS := $(foreach seed,$(ECO_DRC_SEEDS),build/signoff/eco_drc_seed$(seed))
.PHONY: eco-drc-seeds eco-drc-cover
eco-drc-seeds: $(ECO_DIR)/final.gds
	status=0; pids=""; \
	for seed in $(ECO_DRC_SEEDS); do \
		signoff run -j 4 signoff/dpd_top_eco.toml --only drc --seed $$seed --out build/signoff/eco_drc_seed$$seed \
			> build/signoff/eco_drc_seed$$seed.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	tail -n 3 $(addsuffix .log,$(ECO_DRC_RUNS)); \
	exit $$status

eco-drc-cover:
	$(ECO_PYTHON) tests/eco_drc_windows.py $(ECO_DIR)/final.def $(ECO_DIR)/patch_nets.txt $(ECO_SIGNOFF_DIR) \
		$(ECO_DRC_RUNS)

# CONTINUOUS INTEGRATION
# The patched bench on the patched RTL, as sign-off runs it.
.PHONY: eco-function-check
eco-function-check: $(ECO_SRC)/patched
	signoff run -j 4 signoff/dpd_top_eco.toml --only lock,design,bench --out build/signoff/eco_function

CI_TARGETS += eco-function-check

# PICTURE
# The rerouted nets by layer over the top's macros, with the spares used, for the record of release 1.3.
# Committed, so made only on request.
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/final.def $(ECO_DIR)/patch_nets.txt
	QT_QPA_PLATFORM=offscreen $(ECO_PYTHON) flow/eco_picture.py $(ECO_DIR)/final.def $(ECO_DIR)/patch_nets.txt \
		doc/images/dpd_top_eco_nets.png $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) \
		views/dpd_txphy.lef build/dpd_lane/dpd_lane.lef
	rm -f doc/images/dpd_top_eco_nets.gds
