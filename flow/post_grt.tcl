# SCAN ENABLE ON ROUTED WIRES
global_route -start_incremental
source $::env(PROJECT_DIR)/flow/scan_repair.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
