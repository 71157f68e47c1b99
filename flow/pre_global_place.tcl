source $::env(PROJECT_DIR)/flow/region_cells.tcl
source $::env(PROJECT_DIR)/flow/chain_stages.tcl
if {$::env(LANE_ARRANGEMENT) eq "arms"} {
  source $::env(PROJECT_DIR)/flow/lane_arms.tcl
}
