# LANE SWAP AND DELAY BENCH
# A directed testbench on the lane alone for map swaps, delay changes and a reset around frame boundaries,
# with bad copies of the RTL that it must fail. LANE_RTL is set after this file is read, so it is named
# only in the recipes.
LANE_SWAP_MODELS := models/fakeram7_64x256.sv models/fakeram_256x128.sv

.PHONY: lane-swap-check lane-swap-check-bad
lane-swap-check: tests/lane_swap_tb.sv
	tests/bench_check.sh build/sim/lane_swap tests/lane_swap_tb.sv "lane swap" $(LANE_RTL) $(LANE_SWAP_MODELS) -- $(SIMULATE)

lane-swap-check-bad: tests/lane_swap_tb.sv
	tests/lane_swap_bad.sh build/sim/lane_swap_bad $(LANE_RTL) $(LANE_SWAP_MODELS) -- $(SIMULATE)

CI_TARGETS += lane-swap-check lane-swap-check-bad
