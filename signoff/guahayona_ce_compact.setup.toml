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
# The chip's M8 straps are taken at a 43.2 um pitch, VDD and VSS alternating 21.6 um apart as
# over release 2.2, and feed the block where they cross its M7 straps. The VSS strap at 133.0 um
# falls outside the shorter die and the one at 3.4 um inside it, so each rail has 3 rows of
# 24 points.
sources.VDD = [
  ["M7", 4.724, 25.0], ["M7", 15.524, 25.0], ["M7", 26.324, 25.0], ["M7", 37.124, 25.0], ["M7", 47.924, 25.0], ["M7", 58.724, 25.0], ["M7", 69.524, 25.0], ["M7", 80.324, 25.0], ["M7", 91.124, 25.0], ["M7", 101.924, 25.0], ["M7", 112.724, 25.0], ["M7", 123.524, 25.0], ["M7", 134.324, 25.0], ["M7", 145.124, 25.0], ["M7", 155.924, 25.0], ["M7", 166.724, 25.0], ["M7", 177.524, 25.0], ["M7", 188.324, 25.0], ["M7", 199.124, 25.0], ["M7", 209.924, 25.0], ["M7", 220.724, 25.0], ["M7", 231.524, 25.0], ["M7", 242.324, 25.0], ["M7", 253.124, 25.0],
  ["M7", 4.724, 68.2], ["M7", 15.524, 68.2], ["M7", 26.324, 68.2], ["M7", 37.124, 68.2], ["M7", 47.924, 68.2], ["M7", 58.724, 68.2], ["M7", 69.524, 68.2], ["M7", 80.324, 68.2], ["M7", 91.124, 68.2], ["M7", 101.924, 68.2], ["M7", 112.724, 68.2], ["M7", 123.524, 68.2], ["M7", 134.324, 68.2], ["M7", 145.124, 68.2], ["M7", 155.924, 68.2], ["M7", 166.724, 68.2], ["M7", 177.524, 68.2], ["M7", 188.324, 68.2], ["M7", 199.124, 68.2], ["M7", 209.924, 68.2], ["M7", 220.724, 68.2], ["M7", 231.524, 68.2], ["M7", 242.324, 68.2], ["M7", 253.124, 68.2],
  ["M7", 4.724, 111.4], ["M7", 15.524, 111.4], ["M7", 26.324, 111.4], ["M7", 37.124, 111.4], ["M7", 47.924, 111.4], ["M7", 58.724, 111.4], ["M7", 69.524, 111.4], ["M7", 80.324, 111.4], ["M7", 91.124, 111.4], ["M7", 101.924, 111.4], ["M7", 112.724, 111.4], ["M7", 123.524, 111.4], ["M7", 134.324, 111.4], ["M7", 145.124, 111.4], ["M7", 155.924, 111.4], ["M7", 166.724, 111.4], ["M7", 177.524, 111.4], ["M7", 188.324, 111.4], ["M7", 199.124, 111.4], ["M7", 209.924, 111.4], ["M7", 220.724, 111.4], ["M7", 231.524, 111.4], ["M7", 242.324, 111.4], ["M7", 253.124, 111.4],
]
sources.VSS = [
  ["M7", 4.052, 3.4], ["M7", 14.852, 3.4], ["M7", 25.652, 3.4], ["M7", 36.452, 3.4], ["M7", 47.252, 3.4], ["M7", 58.052, 3.4], ["M7", 68.852, 3.4], ["M7", 79.652, 3.4], ["M7", 90.452, 3.4], ["M7", 101.252, 3.4], ["M7", 112.052, 3.4], ["M7", 122.852, 3.4], ["M7", 133.652, 3.4], ["M7", 144.452, 3.4], ["M7", 155.252, 3.4], ["M7", 166.052, 3.4], ["M7", 176.852, 3.4], ["M7", 187.652, 3.4], ["M7", 198.452, 3.4], ["M7", 209.252, 3.4], ["M7", 220.052, 3.4], ["M7", 230.852, 3.4], ["M7", 241.652, 3.4], ["M7", 252.452, 3.4],
  ["M7", 4.052, 46.6], ["M7", 14.852, 46.6], ["M7", 25.652, 46.6], ["M7", 36.452, 46.6], ["M7", 47.252, 46.6], ["M7", 58.052, 46.6], ["M7", 68.852, 46.6], ["M7", 79.652, 46.6], ["M7", 90.452, 46.6], ["M7", 101.252, 46.6], ["M7", 112.052, 46.6], ["M7", 122.852, 46.6], ["M7", 133.652, 46.6], ["M7", 144.452, 46.6], ["M7", 155.252, 46.6], ["M7", 166.052, 46.6], ["M7", 176.852, 46.6], ["M7", 187.652, 46.6], ["M7", 198.452, 46.6], ["M7", 209.252, 46.6], ["M7", 220.052, 46.6], ["M7", 230.852, 46.6], ["M7", 241.652, 46.6], ["M7", 252.452, 46.6],
  ["M7", 4.052, 89.8], ["M7", 14.852, 89.8], ["M7", 25.652, 89.8], ["M7", 36.452, 89.8], ["M7", 47.252, 89.8], ["M7", 58.052, 89.8], ["M7", 68.852, 89.8], ["M7", 79.652, 89.8], ["M7", 90.452, 89.8], ["M7", 101.252, 89.8], ["M7", 112.052, 89.8], ["M7", 122.852, 89.8], ["M7", 133.652, 89.8], ["M7", 144.452, 89.8], ["M7", 155.252, 89.8], ["M7", 166.052, 89.8], ["M7", 176.852, 89.8], ["M7", 187.652, 89.8], ["M7", 198.452, 89.8], ["M7", 209.252, 89.8], ["M7", 220.052, 89.8], ["M7", 230.852, 89.8], ["M7", 241.652, 89.8], ["M7", 252.452, 89.8],
]
