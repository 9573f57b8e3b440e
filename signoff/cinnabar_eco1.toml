include = ["signoff/cinnabar.limits.toml", "signoff/cinnabar.common.toml"]

# release 1.4: the release 1.3 layout with the scan outputs gated by
# test_mode through spare cells, changed in metal only
[vars]
build = "build/cinnabar_eco"
release = "build/cinnabar"

[files]
synth = "$release/synth/cinnabar.v"
def = "$build/final/cinnabar.def"
gds = "$build/final/cinnabar.gds"

[frozen]
start = "$release/final/cinnabar.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a second metal spin: the base layers of release 1.3 are made, and the change routes on Metal2 and Metal3, with vias down to the pins and joints to existing wires on Metal4"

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

# the ECO report's fourteen nets: per chain the chain end, the gated net,
# the test_mode net at the spare and the spare group's tie-low net
[[goal]]
figure = "nets_rerouted"
max = 14

# at least 0.5 mW below release 1.3's 43.21 mW (run R019)
[[goal]]
figure = "power_mw"
max = 42.7
