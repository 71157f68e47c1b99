include = ["signoff/guahayona_ce.limits.toml", "signoff/guahayona_ce.setup.toml"]
design = "design.json"

# A layout built elsewhere is judged with -D build=FOLDER.
[vars]
build = "build/guahayona_ce"

[files]
synth = "$build/synth/guahayona_ce.v"
def = "$build/results/asap7/guahayona_ce/base/6_final.def"
gds = "$build/results/asap7/guahayona_ce/base/6_final.gds"
