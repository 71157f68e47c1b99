# Worst setup slack of every endpoint at the slow corner on a placed or routed stage, with
# wires estimated from placement or global route, written as a table that
# scripts/path_table.py reads (slack in ns, as sign-off writes its own).
# Run through the flow's run target: STAGE_DB, STAGE_SDC, PATHS_TABLE, PATHS_ESTIMATE.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) $::env(STAGE_SDC)

set estimate [expr {[info exists ::env(PATHS_ESTIMATE)] ? $::env(PATHS_ESTIMATE) : "placement"}]
estimate_parasitics -$estimate

set table [open $::env(PATHS_TABLE) w]
set count 0
foreach kind {max min} check {setup hold} corner {slow fast} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 200]
  foreach path $paths {
    set slack [expr {[$path slack] * 1e9}]
    set end [get_full_name [$path pin]]
    set start [get_full_name [[lindex [$path points] 0] pin]]
    puts $table [format "slack\t%s\t%s\t0\t%.6f\t%s\t%s" $kind $check $slack $end $start]
    incr count
  }
}
close $table
puts "stage paths: $count endpoints written to $::env(PATHS_TABLE)"
