# SCAN SHIFT REPAIR
# The functional constraints hold scan_en at 0, so the scan enable tree and its hold
# paths are never repaired under them. They are repaired here under the shift
# constraints, which the functional ones then replace again. Every stage from the tree on
# must say that the tree is built, or the port budgets fall back to the ideal clock edge.
set ::clock_tree_built 1
unset_case_analysis [get_ports scan_en]
source $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_design_helper
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
source $::env(BLOCK_SDC)
source $::env(PROJECT_DIR)/constraints/chain_share.sdc
set_propagated_clock [all_clocks]
