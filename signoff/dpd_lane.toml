include = "signoff/dpd_lane.limits.toml"
design = "designs/dpd_lane.json"

[files]
synth = "build/dpd_lane/synth.v"
def = "build/dpd_lane/final.def"
gds = "build/dpd_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpd_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_lane.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# Port budgets of the partition (Zastrugi-DPD plan, partition port budgets). The first entry is the
# loosest that any port has, against the pin; each named entry after it tightens it.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.09]
output_ns = [0.0, 0.015]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "pin"

[[timing.port]]
name = ["rst_n", "sym_*", "cfg_*", "cap_*", "ctx_*", "cal_*", "test_mode", "scan_en", "scan_in*", "scan_out*"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
load_ff = 10
against = "mean"

[[timing.port]]
name = ["phy_drv*", "phy_trim*"]
output_ns = [-0.14, 0.015]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after a first placement"
