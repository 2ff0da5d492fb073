# Release 1.5's speed grade: dsp_clk at 1.171875 GHz, generated one to one from phy_refclk at the PHY.
# The locked limit gives the longest period, so the grade is held here. signoff/dpd_top.toml includes
# this file unless a run names another grade's file.
[[goal]]
figure = "period_phy_refclk_ns"
max = 0.8533
