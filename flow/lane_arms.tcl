set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# LANE BAND
# The band runs from the SRAM row's halo to the core's top edge, split into a lower and an
# upper half. The control cluster keeps the middle of the lower half.
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set top [expr {[[$inst getBBox] yMax] + [[$inst getHalo] yMax]}]
    set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns $top])}]
  }
}
set band_middle [expr {($band_bottom + $core_top) / 2}]
set center [expr {($core_left + $core_right) / 2}]
set control_half_width 30.0

# ARMS
# Lanes 0 to 23 run east from the control cluster in the lower half, 24 to 47 return west
# above them, 48 to 71 continue west, and 72 to 95 return east below them to the cluster.
# Each group of twelve lanes takes the half of its arm that its lane numbers reach first.
# The arms stop short of the chain stages' strips at the edges.
set west [expr {$core_left + $stage_depth}]
set east [expr {$core_right - $stage_depth}]
set arms [list \
  [list [expr {$center + $control_half_width}] $band_bottom $east $band_middle east] \
  [list $center $band_middle $east $core_top west] \
  [list $west $band_middle $center $core_top west] \
  [list $west $band_bottom [expr {$center - $control_half_width}] $band_middle east]]

set group_boxes {}
foreach arm $arms {
  lassign $arm left bottom right top direction
  set half [expr {($left + $right) / 2}]
  if {$direction eq "east"} {
    lappend group_boxes [list $left $bottom $half $top] [list $half $bottom $right $top]
  } else {
    lappend group_boxes [list $half $bottom $right $top] [list $left $bottom $half $top]
  }
}

# REGIONS
set regions {}
set group 0
foreach box $group_boxes {
  lappend regions [inclusive_region $block lane_group_$group $box]
  incr group
}
set patterns [lmap group {0 1 2 3 4 5 6 7} {format {^u_core\.u_lane_array\.g_group\[%d\]\.} $group}]
set members [fill_regions [group_cells $block $patterns] $regions]
utl::info FLW 950 "lane group regions hold [join $members {, }] cells"
