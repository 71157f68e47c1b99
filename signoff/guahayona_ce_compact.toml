include = ["signoff/guahayona_ce_compact.limits.toml", "signoff/guahayona_ce_compact.setup.toml"]

# Release 2.3's patched copy of the checkout, which make eco-src writes into the base's build.
design = "$base/eco/design.json"

# A layout built elsewhere is judged with -D build=FOLDER -D base=FOLDER.
[vars]
build = "build/guahayona_ce_compact"
base = "build/guahayona_ce"

[files]
synth = "$build/synth/guahayona_ce.v"
def = "$build/results/asap7/guahayona_ce/base/6_final.def"
gds = "$build/results/asap7/guahayona_ce/base/6_final.gds"

# MODES
# The layout is built at 833 ps; this grade reads the same constraints at 1,000 ps.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# FAULTS
# The patched testbench must fail on release 2.2's reads of ID and STATUS.
[[fault]]
patch = "tests/cases/release_2_2_status.patch"
fails = "bench"
