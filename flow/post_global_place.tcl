if {$::env(LANE_ARRANGEMENT) eq "arms"} {
  source $::env(PROJECT_DIR)/flow/group_registers.tcl
}
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
