include = ["signoff/guahayona_ce.limits.toml", "signoff/guahayona_ce.setup.toml"]
design = "design.json"

# A layout built elsewhere is judged with -D build=FOLDER.
[vars]
build = "build/guahayona_ce"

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
# The testbench must fail on release 1.0's cfg_out_first, which showed the flag without valid.
[[fault]]
patch = "tests/cases/release_1_0_flag.patch"
fails = "bench"
