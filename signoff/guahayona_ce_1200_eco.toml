include = ["signoff/guahayona_ce_1200.limits.toml", "signoff/guahayona_ce.setup.toml"]
name = "guahayona_ce_1200-eco"

# The patched copy of the checkout, with this grade's clock, which make eco-src writes into the
# build.
design = "$build/eco/design_1200.json"

# A layout built elsewhere is judged with -D build=FOLDER.
[vars]
build = "build/guahayona_ce"

[files]
synth = "$build/eco/synth/guahayona_ce.v"
def = "$build/results/asap7/guahayona_ce/eco/6_final.def"
gds = "$build/results/asap7/guahayona_ce/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# POWER
# Release 2.1's accepted bound on the logic power at TT on the workload, 5% under release
# 2.0's 36.8 mW. The SRAM macros are estimates and are left out (specification, Release 2.1).
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 34.9

# FROZEN
# Release 2.2's final layout as the base flow rebuilds it. The change only reconnects pins and
# routes again the nets whose pins changed, so cells, fill, the clock tree, pins and outline
# stay, and so do the layers that no rerouted net reaches: the chip's power layers M8 and M9
# with the cuts up to them, and V0 inside the cells.
[frozen]
start = "$build/results/asap7/guahayona_ce/base/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V7", "M8", "V8", "M9"]

# ECO TARGETS
# Metal only: no cell added, removed, moved or resized. The 29 nets whose pins change are
# routed again, and the router may move a few neighbors.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 35

# FAULTS
# The patched testbench must fail on release 2.2's reads of ID and STATUS.
[[fault]]
patch = "tests/cases/release_2_2_status.patch"
fails = "bench"
