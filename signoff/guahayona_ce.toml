include = "signoff/guahayona_ce.limits.toml"
design = "design.json"

[files]
synth = "build/guahayona_ce/synth/guahayona_ce.v"
def = "build/guahayona_ce/results/asap7/guahayona_ce/base/6_final.def"
gds = "build/guahayona_ce/results/asap7/guahayona_ce/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into 16 chains after the first global placement"

# STATIC INPUTS
[[crossing]]
scheme = "static"
from = ["strap_id"]
reason = "instance number strapped at the array level, constant while the clock runs"

# POWER
[power]
mode = "func"
workload = "test=workload"
