kind = "block"
kit = "asap7"
cells = 26000                      # twice the top's own estimate of 13,000

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 3.0
macro_mw.dpd_txphy = 60.0

[[timing.clock]]
name = ["dsp_clk"]
modes = ["func"]
period_ns = 0.9033                 # 1.107 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.35]
output_ns = [0.0, 1.35]

[[goal]]
figure = "bench_lane_symbols_per_cycle"
min = 48

[[goal]]
figure = "bench_latency_cycles"
max = 7

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0
