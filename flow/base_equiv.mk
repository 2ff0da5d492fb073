# BASE EQUIVALENCE WITH RELEASE 1.5
# The base's synthesized lane is proved against the RTL of release 1.5, so that the map-set parameter of
# the derivative is seen to leave the lane's function as it was. The top's RTL has changed since (the
# register handshake across resets), so its rule proves only a netlist named from a build of release
# 1.5's RTL, with the stages of its synthesis.
$(if $(LANE_DIR),,$(error flow/base_equiv.mk is included before LANE_DIR is set))
BASE_EQUIV_COMMIT := dba4cea
BASE_EQUIV_DIR ?= build/base_equiv
BASE_EQUIV_LANE_NETLIST ?= $(LANE_DIR)/synth.v
BASE_EQUIV_LANE_STAGES ?= $(dir $(BASE_EQUIV_LANE_NETLIST))stages
BASE_EQUIV_TOP_NETLIST ?= $(TOP_DIR)/synth.v
BASE_EQUIV_TOP_STAGES ?= $(dir $(BASE_EQUIV_TOP_NETLIST))stages

# Sources of the release, taken from its commit
BASE_EQUIV_SOURCES := $(BASE_EQUIV_DIR)/source_$(BASE_EQUIV_COMMIT)
BASE_EQUIV_LANE_RTL := $(addprefix $(BASE_EQUIV_SOURCES)/rtl/,dpd_pkg.sv dpd_sram_64x256.sv dpd_sram_256x128.sv \
	dpd_lane_input.sv dpd_map_index.sv dpd_map_lookup.sv dpd_segment_delay.sv dpd_map_store.sv dpd_capture.sv \
	dpd_lane_regs.sv dpd_lane.sv)
BASE_EQUIV_TOP_RTL := $(BASE_EQUIV_LANE_RTL) $(addprefix $(BASE_EQUIV_SOURCES)/rtl/,dpd_top_pkg.sv dpd_clock_mux.sv \
	dpd_sync.sv dpd_reset_sync.sv dpd_sram_256x64.sv dpd_sram_256x32.sv dpd_txphy.sv dpd_ingress.sv dpd_ahb_slave.sv \
	dpd_reg_engine.sv dpd_sequencer.sv dpd_correlator.sv dpd_top.sv)
# The clock muxes instantiate library cells, which the reference takes from their models
BASE_EQUIV_CELLS := $(addprefix $(BASE_EQUIV_SOURCES)/models/,AO22x2_ASAP7_75t_R.sv INVx2_ASAP7_75t_R.sv)

$(BASE_EQUIV_TOP_RTL) $(BASE_EQUIV_CELLS) &:
	rm -rf $(BASE_EQUIV_SOURCES)
	mkdir -p $(BASE_EQUIV_SOURCES)
	git archive $(BASE_EQUIV_COMMIT) rtl $(patsubst $(BASE_EQUIV_SOURCES)/%,%,$(BASE_EQUIV_CELLS)) \
		| tar -x -C $(BASE_EQUIV_SOURCES)

# LANE
BASE_EQUIV_LANE_WORDS := top=dpd_lane work=$(BASE_EQUIV_DIR)/lane netlist=$(BASE_EQUIV_LANE_NETLIST) \
	stages=$(BASE_EQUIV_LANE_STAGES) lib=$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
	lib=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(BASE_EQUIV_LANE_RTL)
$(eval $(call content_stamp,$(BASE_EQUIV_DIR)/lane.stamp,$(BASE_EQUIV_LANE_NETLIST) $(BASE_EQUIV_LANE_RTL) tools/equiv.sh tools/tools.mk,$(BASE_EQUIV_LANE_WORDS)))
$(BASE_EQUIV_DIR)/lane/report.json: $(BASE_EQUIV_DIR)/lane.stamp
	$(call prove,$(BASE_EQUIV_LANE_WORDS))

# TOP
# The lanes and the PHY stay black boxes, compared at their pins. The top has three clocks.
BASE_EQUIV_TOP_WORDS := top=dpd_top work=$(BASE_EQUIV_DIR)/top netlist=$(BASE_EQUIV_TOP_NETLIST) \
	stages=$(BASE_EQUIV_TOP_STAGES) blackbox=dpd_lane blackbox=dpd_txphy clock=phy_refclk clock=hclk clock=scan_clk \
	lib=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib lib=$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
	$(BASE_EQUIV_TOP_RTL) $(BASE_EQUIV_CELLS)
$(eval $(call content_stamp,$(BASE_EQUIV_DIR)/top.stamp,$(BASE_EQUIV_TOP_NETLIST) $(BASE_EQUIV_TOP_RTL) $(BASE_EQUIV_CELLS) tools/equiv.sh tools/tools.mk,$(BASE_EQUIV_TOP_WORDS)))
$(BASE_EQUIV_DIR)/top/report.json: $(BASE_EQUIV_DIR)/top.stamp
	$(call prove,$(BASE_EQUIV_TOP_WORDS))

.PHONY: base-equiv-1.5
base-equiv-1.5: $(BASE_EQUIV_DIR)/lane/report.json
