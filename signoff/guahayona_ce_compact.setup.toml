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

# FEED POINTS
# Written by scripts/ir_phase.py from the final DEF's M7 straps, each rail at its worst phase
# of the chip's straps: VDD phase 0.019 um, VSS phase 21.619 um, the worst of both grades (run record 41)
sources.VDD = [["M7", 4.724, 43.219], ["M7", 4.724, 86.419], ["M7", 10.124, 43.219], ["M7", 10.124, 86.419], ["M7", 15.524, 43.219], ["M7", 15.524, 86.419], ["M7", 20.924, 43.219], ["M7", 20.924, 86.419], ["M7", 26.324, 43.219], ["M7", 26.324, 86.419], ["M7", 31.724, 43.219], ["M7", 31.724, 86.419], ["M7", 37.124, 43.219], ["M7", 37.124, 86.419], ["M7", 42.524, 43.219], ["M7", 42.524, 86.419], ["M7", 47.924, 43.219], ["M7", 47.924, 86.419], ["M7", 53.324, 43.219], ["M7", 53.324, 86.419], ["M7", 58.724, 43.219], ["M7", 58.724, 86.419], ["M7", 64.124, 43.219], ["M7", 64.124, 86.419], ["M7", 69.524, 43.219], ["M7", 69.524, 86.419], ["M7", 74.924, 43.219], ["M7", 74.924, 86.419], ["M7", 80.324, 43.219], ["M7", 80.324, 86.419], ["M7", 85.724, 43.219], ["M7", 85.724, 86.419], ["M7", 91.124, 43.219], ["M7", 91.124, 86.419], ["M7", 96.524, 43.219], ["M7", 96.524, 86.419], ["M7", 101.924, 43.219], ["M7", 101.924, 86.419], ["M7", 107.324, 43.219], ["M7", 107.324, 86.419], ["M7", 112.724, 43.219], ["M7", 112.724, 86.419], ["M7", 118.124, 43.219], ["M7", 118.124, 86.419], ["M7", 123.524, 43.219], ["M7", 123.524, 86.419], ["M7", 128.924, 43.219], ["M7", 128.924, 86.419], ["M7", 134.324, 43.219], ["M7", 134.324, 86.419], ["M7", 139.724, 43.219], ["M7", 139.724, 86.419], ["M7", 145.124, 43.219], ["M7", 145.124, 86.419], ["M7", 150.524, 43.219], ["M7", 150.524, 86.419], ["M7", 155.924, 43.219], ["M7", 155.924, 86.419], ["M7", 161.324, 43.219], ["M7", 161.324, 86.419], ["M7", 166.724, 43.219], ["M7", 166.724, 86.419], ["M7", 172.124, 43.219], ["M7", 172.124, 86.419], ["M7", 177.524, 43.219], ["M7", 177.524, 86.419], ["M7", 182.924, 43.219], ["M7", 182.924, 86.419], ["M7", 188.324, 43.219], ["M7", 188.324, 86.419], ["M7", 193.724, 43.219], ["M7", 193.724, 86.419], ["M7", 199.124, 43.219], ["M7", 199.124, 86.419], ["M7", 204.524, 43.219], ["M7", 204.524, 86.419], ["M7", 209.924, 43.219], ["M7", 209.924, 86.419], ["M7", 215.324, 43.219], ["M7", 215.324, 86.419], ["M7", 220.724, 43.219], ["M7", 220.724, 86.419], ["M7", 226.124, 43.219], ["M7", 226.124, 86.419], ["M7", 231.524, 43.219], ["M7", 231.524, 86.419], ["M7", 236.924, 43.219], ["M7", 236.924, 86.419], ["M7", 242.324, 43.219], ["M7", 242.324, 86.419], ["M7", 247.724, 43.219], ["M7", 247.724, 86.419], ["M7", 253.124, 43.219], ["M7", 253.124, 86.419]]
sources.VSS = [["M7", 4.052, 43.219], ["M7", 4.052, 86.419], ["M7", 9.452, 43.219], ["M7", 9.452, 86.419], ["M7", 14.852, 43.219], ["M7", 14.852, 86.419], ["M7", 20.252, 43.219], ["M7", 20.252, 86.419], ["M7", 25.652, 43.219], ["M7", 25.652, 86.419], ["M7", 31.052, 43.219], ["M7", 31.052, 86.419], ["M7", 36.452, 43.219], ["M7", 36.452, 86.419], ["M7", 41.852, 43.219], ["M7", 41.852, 86.419], ["M7", 47.252, 43.219], ["M7", 47.252, 86.419], ["M7", 52.652, 43.219], ["M7", 52.652, 86.419], ["M7", 58.052, 43.219], ["M7", 58.052, 86.419], ["M7", 63.452, 43.219], ["M7", 63.452, 86.419], ["M7", 68.852, 43.219], ["M7", 68.852, 86.419], ["M7", 74.252, 43.219], ["M7", 74.252, 86.419], ["M7", 79.652, 43.219], ["M7", 79.652, 86.419], ["M7", 85.052, 43.219], ["M7", 85.052, 86.419], ["M7", 90.452, 43.219], ["M7", 90.452, 86.419], ["M7", 95.852, 43.219], ["M7", 95.852, 86.419], ["M7", 101.252, 43.219], ["M7", 101.252, 86.419], ["M7", 106.652, 43.219], ["M7", 106.652, 86.419], ["M7", 112.052, 43.219], ["M7", 112.052, 86.419], ["M7", 117.452, 43.219], ["M7", 117.452, 86.419], ["M7", 122.852, 43.219], ["M7", 122.852, 86.419], ["M7", 128.252, 43.219], ["M7", 128.252, 86.419], ["M7", 133.652, 43.219], ["M7", 133.652, 86.419], ["M7", 139.052, 43.219], ["M7", 139.052, 86.419], ["M7", 144.452, 43.219], ["M7", 144.452, 86.419], ["M7", 149.852, 43.219], ["M7", 149.852, 86.419], ["M7", 155.252, 43.219], ["M7", 155.252, 86.419], ["M7", 160.652, 43.219], ["M7", 160.652, 86.419], ["M7", 166.052, 43.219], ["M7", 166.052, 86.419], ["M7", 171.452, 43.219], ["M7", 171.452, 86.419], ["M7", 176.852, 43.219], ["M7", 176.852, 86.419], ["M7", 182.252, 43.219], ["M7", 182.252, 86.419], ["M7", 187.652, 43.219], ["M7", 187.652, 86.419], ["M7", 193.052, 43.219], ["M7", 193.052, 86.419], ["M7", 198.452, 43.219], ["M7", 198.452, 86.419], ["M7", 203.852, 43.219], ["M7", 203.852, 86.419], ["M7", 209.252, 43.219], ["M7", 209.252, 86.419], ["M7", 214.652, 43.219], ["M7", 214.652, 86.419], ["M7", 220.052, 43.219], ["M7", 220.052, 86.419], ["M7", 225.452, 43.219], ["M7", 225.452, 86.419], ["M7", 230.852, 43.219], ["M7", 230.852, 86.419], ["M7", 236.252, 43.219], ["M7", 236.252, 86.419], ["M7", 241.652, 43.219], ["M7", 241.652, 86.419], ["M7", 247.052, 43.219], ["M7", 247.052, 86.419], ["M7", 252.452, 43.219], ["M7", 252.452, 86.419]]
