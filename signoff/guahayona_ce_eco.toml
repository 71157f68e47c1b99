include = ["signoff/guahayona_ce.limits.toml", "signoff/guahayona_ce.setup.toml"]
name = "guahayona_ce-eco"

# The patched copy of the checkout, which make writes beside the ECO's layout.
design = "$build/eco/design.json"

[vars]
build = "build/guahayona_ce"

[files]
synth = "$build/eco/synth/guahayona_ce.v"
def = "$build/results/asap7/guahayona_ce/eco/6_final.def"
gds = "$build/results/asap7/guahayona_ce/eco/6_final.gds"

# FROZEN
# Release 1.0's final layout, as the base flow rebuilds it.
[frozen]
start = "$build/results/asap7/guahayona_ce/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO TARGETS
# One gate, placed in a gap of filler cells, and only the nets whose pins it changes routed again.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3

# FAULTS
# The patched testbench must fail on release 1.0's flag.
[[fault]]
patch = "tests/cases/release_1_0_flag.patch"
fails = "bench"
