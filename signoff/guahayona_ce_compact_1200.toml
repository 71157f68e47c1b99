include = ["signoff/guahayona_ce_compact_1200.limits.toml", "signoff/guahayona_ce_compact.setup.toml"]

# Release 2.3's patched copy of the checkout, with this grade's clock, which make eco-src writes
# into the base's build.
design = "$base/eco/design_1200.json"

# A layout built elsewhere is judged with -D build=FOLDER -D base=FOLDER.
[vars]
build = "build/guahayona_ce_compact"
base = "build/guahayona_ce"

[files]
synth = "$build/synth/guahayona_ce.v"
def = "$build/results/asap7/guahayona_ce/base/6_final.def"
gds = "$build/results/asap7/guahayona_ce/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# POWER
# Release 2.1's accepted bound on the logic power at TT on the workload, kept for the derivative
# (specification, Release 3.0).
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 34.9

# FAULTS
# The patched testbench must fail on release 2.2's reads of ID and STATUS.
[[fault]]
patch = "tests/cases/release_2_2_status.patch"
fails = "bench"
