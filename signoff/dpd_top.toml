include = ["signoff/dpd_top.limits.toml", "signoff/dpd_top_common.toml"]
design = "design.json"

[files]
synth = "build/dpd_top/synth.v"
def = "build/dpd_top/final.def"
gds = "build/dpd_top/final.gds"
