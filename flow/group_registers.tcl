set block [ord::get_db_block]

# GROUP REGISTERS AT THEIR CENTROIDS
# Each group register drives the command registers of its twelve lanes, so after global
# placement its six flops move to the centroid of those 72 loads. Detailed placement then
# legalizes them.
set sums {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_core\.u_lane_array\.g_group\[(\d+)\]\..*\.lane_command\[} $name -> group]} {
    set box [$inst getBBox]
    dict lappend sums $group [list [$box xCenter] [$box yCenter]]
  }
}

set moved 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_core\.u_cmd_dist\.group_command\[(\d+)\]} $name -> bit]} {
    set group [expr {$bit / 6}]
    set points [dict get $sums $group]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    incr moved
  }
}
utl::info FLW 951 "moved $moved group register flops to their lanes' centroids"
