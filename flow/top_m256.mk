# DERIVATIVE TOP
# dpd_top_m256 is dpd_top with 256 map sets a lane (instance u_top), built by the base's stages in a folder
# of its own on the abstract and views of the derivative's lane, dpd_lane_m256.
ifndef top_flow
$(error flow/top_m256.mk takes the stages of flow/top.mk, which must be included first)
endif

M256_TOP_DIR := build/dpd_top_m256
M256_TOP_CELL := dpd_top_m256
M256_TOP_SDC ?= constraints/dpd_top.sdc
M256_TOP_SIGNOFF := signoff/dpd_top_m256.toml

# The lane's outputs are named by their absolute paths, as the base's are.
M256_LANE_DIR := build/dpd_lane_m256
M256_LANE_OUTPUTS := $(abspath $(M256_LANE_DIR))
M256_LANE_LEF ?= $(M256_LANE_OUTPUTS)/dpd_lane_m256.lef
M256_LANE_LIB ?= $(M256_LANE_OUTPUTS)/dpd_lane_m256_ss.lib
M256_LANE_LIB_FAST ?= $(M256_LANE_OUTPUTS)/dpd_lane_m256_ff.lib
M256_LANE_GDS ?= $(M256_LANE_OUTPUTS)/final.gds

# SYNTHESIS
# Every build of the derivative sets DPD_M256, which makes dpd_top instantiate dpd_lane_m256.
M256_TOP_RTL := $(TOP_PACKAGES) $(filter-out $(TOP_PACKAGES),$(wildcard rtl/*.sv))
M256_TOP_WORDS := define=DPD_M256 blackbox=dpd_lane_m256 blackbox=dpd_txphy lib=views/dpd_txphy_ss.lib \
	lib=$(M256_LANE_LIB) $(M256_TOP_RTL)
M256_TOP_SYNTH_INPUTS := $(M256_TOP_RTL) $(M256_TOP_SDC) views/dpd_txphy_ss.lib $(M256_LANE_LIB) tools/synth.tcl \
	tools/tools.mk

# LAYOUT
M256_TOP_LAYOUT_ENV := TOP_BUILD=$(M256_TOP_DIR) TOP_CELL=$(M256_TOP_CELL) TOP_NETLIST=$(M256_TOP_DIR)/synth.v \
	TOP_SDC=$(M256_TOP_SDC) LANE_LEF=$(M256_LANE_LEF) LANE_LIB=$(M256_LANE_LIB) LANE_LIB_FAST=$(M256_LANE_LIB_FAST)
M256_TOP_COMMON := tools/tools.mk flow/top_libraries.tcl flow/top_lefs.tcl flow/top_reports.tcl $(M256_TOP_SDC) \
	$(PHY_VIEWS) $(M256_LANE_LEF) $(M256_LANE_LIB) $(M256_LANE_LIB_FAST)
M256_TOP_GDS_WORDS := $(M256_TOP_DIR)/final.def $(M256_TOP_DIR)/final.gds --flavors R L SL \
	--lef $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) views/dpd_txphy.lef $(M256_LANE_LEF) \
	--partition $(M256_LANE_GDS) --no-layout $(TOP_SRAMS) dpd_txphy
M256_TOP_GDS_INPUTS := $(M256_TOP_DIR)/final.def $(M256_LANE_GDS) $(M256_LANE_LEF) views/dpd_txphy.lef \
	flow/gds_merge.py

$(eval $(call top_flow,top-m256,M256_TOP))

# OWN CHECKS
# Flat timing, the IR drop of both levels and the scan shift of the derivative, by the base's scripts with
# the derivative's folders, cells and configurations. The flat timing and IR bad runs spoil the same inputs
# as the base's.
M256_FLAT_ENV := TOP_DIR=$(M256_TOP_DIR) LANE_DIR=$(M256_LANE_DIR) TOP_CELL=$(M256_TOP_CELL) \
	LANE_CELL=dpd_lane_m256 TOP_SDC=$(M256_TOP_SDC)
M256_IR_ENV := TOP_DIR=$(M256_TOP_DIR) LANE_DIR=$(M256_LANE_DIR) LANE_LEF=$(M256_LANE_DIR)/dpd_lane_m256.lef \
	TOP_CONFIG=$(M256_TOP_SIGNOFF) POWER_TABLE=build/signoff/dpd_top_m256/power/instances.tsv \
	LANE_REPORT=build/signoff/dpd_lane_m256/report.json LANE_LIMITS=signoff/dpd_lane_m256.limits.toml \
	TOP_LIMITS=signoff/dpd_top_m256.limits.toml
M256_TOP_SCAN_MODELS = $(SCAN_CELLS) models/fakeram7_256x256.sv models/fakeram_256x128.sv models/fakeram_256x64.sv \
	models/fakeram7_256x32.sv rtl/dpd_txphy.sv
M256_TOP_CHECKS := flat-timing-m256 flat-timing-m256-bad ir-levels-m256 ir-levels-m256-bad top-m256-scan-sim

.PHONY: flat-timing-m256 flat-timing-m256-bad ir-levels-m256 ir-levels-m256-bad top-m256-scan-sim top-m256-early-synth
flat-timing-m256: $(M256_TOP_DIR)/final.spef $(M256_LANE_DIR)/final.spef
	$(M256_FLAT_ENV) tests/flat_timing.sh build/own_flat_m256

flat-timing-m256-bad: $(M256_TOP_DIR)/final.spef $(M256_LANE_DIR)/final.spef
	$(M256_FLAT_ENV) tests/flat_timing_bad.sh build/own_flat_m256/bad

# Like the base's, these read the layouts and sign-off reports as they stand and build nothing.
ir-levels-m256:
	$(M256_IR_ENV) tests/ir_levels.sh build/own_ir_m256

ir-levels-m256-bad:
	$(M256_IR_ENV) tests/ir_levels_bad.sh build/own_ir_m256/bad

top-m256-scan-sim: $(M256_TOP_DIR)/final.v $(M256_LANE_DIR)/final.v
	SCAN_MODELS="$(M256_TOP_SCAN_MODELS)" tests/scan_shift.sh $(SIM_DIR)/top_m256_scan $(M256_TOP_CELL) 0-19 $^ \
		-- $(SIMULATE)

# CONTINUOUS INTEGRATION
# The derivative's top is judged early on its synthesized netlist, which reads the derivative lane's view.
top-m256-early-synth: $(M256_TOP_DIR)/synth.v
	signoff run -j 4 $(M256_TOP_SIGNOFF) --early $(M256_TOP_DIR)/synth.v --out build/signoff/dpd_top_m256.early

CI_TARGETS += top-m256-early-synth
