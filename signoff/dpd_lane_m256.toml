include = "signoff/dpd_lane_m256.limits.toml"
design = "$design"

# Speed grade. The derivative is timed at release 1.5's grade (dsp_clk 853.3 ps) from its first run, with
# the design file's bench clock at the same period.
[vars]
design = "designs/dpd_lane_m256.json"
dsp_period_ps = "853.3"

[files]
synth = "build/dpd_lane_m256/synth.v"
def = "build/dpd_lane_m256/final.def"
gds = "build/dpd_lane_m256/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpd_lane.sdc"]
vars = { DSP_PERIOD_PS = "$dsp_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/dpd_lane.sdc"]
vars = { DSP_PERIOD_PS = "$dsp_period_ps" }

# The lane is tested where it stands in the derivative top, so the top's macros need their models here too.
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "dpd_txphy"
lef = "views/dpd_txphy.lef"
lib = { slow = "views/dpd_txphy_ss.lib", typical = "views/dpd_txphy_tt.lib", fast = "views/dpd_txphy_ff.lib" }
model = ["tb/dpd_phy_pkg.sv", "models/dpd_txphy_model.sv"]

# Port budgets of the partition, the base lane's (Zastrugi-DPD plan, partition port budgets). The first
# entry that matches a port sets what its budget counts from: the PHY's pins against the lane's clock pin,
# every other port against the mean clock arrival at its registers.
[[timing.port]]
name = ["phy_drv*", "phy_trim*"]
output_ns = [-0.14, 0.015]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "pin"

[[timing.port]]
name = ["phy_pd*"]
input_ns = [0.0, 0.09]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "pin"

[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[allow]]
what = "unread_input"
names = ["cap_window[5]", "cap_window[6]", "cap_window[7]"]
reason = "a capture word of the derivative keeps the low 5 bits of the window number, since its set number takes 8 bits of the entry; the top's own buffer words keep all of it"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no clock mux or reset bypass of its own; the port is kept so that the lane's LEF and RTL agree with the top's scan plan"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after a first placement"

# The base lane's goal on its standard cells (release 1.4's power recovery), SRAMs left out, holds for the
# derivative too.
[[goal]]
figure = "lane_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 13.5

# Release 1.5's speed grade: dsp_clk at 1.171875 GHz. The locked limit gives the longest period, so the
# grade is held here.
[[goal]]
figure = "period_clk_ns"
max = 0.8533
