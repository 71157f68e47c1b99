include = ["signoff/guahayona_ce_1200.limits.toml", "signoff/guahayona_ce.setup.toml"]
design = "designs/guahayona_ce_1200.json"

# A layout built elsewhere is judged with -D build=FOLDER.
[vars]
build = "build/guahayona_ce"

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
# Release 2.1's accepted bound on the logic power at TT on the workload, 5% under release
# 2.0's 36.8 mW. The SRAM macros are estimates and are left out (specification, Release 2.1).
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 34.9
