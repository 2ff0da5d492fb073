# Release 1.3: the functional ECO of the top, made in metal only on release 1.2's routed top
include = ["signoff/dpd_top.limits.toml", "signoff/dpd_top_common.toml"]
design = "designs/dpd_top_eco.json"

[files]
synth = "build/dpd_top_eco/synth.v"
def = "build/dpd_top_eco/final.def"
gds = "build/dpd_top_eco/final.gds"

# The base layers, the clock tree, the pins and the outline are release 1.2's routed top. Only the nets of
# the patch are routed again, on M2 to M5, so every layer from V5 up keeps its shapes.
[frozen]
start = "build/dpd_top/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The plan's count of changed nets (plan, Functional ECO of release 1.3)
[[goal]]
figure = "nets_rerouted"
min = 96
max = 96
