if {$::env(LANE_ARRANGEMENT) eq "arms"} {
  source $::env(PROJECT_DIR)/flow/group_registers.tcl
}

# Spare flops must be in place before the chains are stitched, so that every chain takes
# its share of them.
source $::env(PROJECT_DIR)/flow/spare_cells.tcl
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
