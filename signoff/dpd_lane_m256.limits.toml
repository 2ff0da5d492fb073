kind = "block"
kit = "asap7"
cells = 46000                      # twice the partition's estimate of 23,000

[limits]
ir_drop_pct = 1.0                  # the partition's share of 3% per rail

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = ["dsp_clk"]
modes = ["func"]
period_ns = 0.9033                 # 1.107 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
