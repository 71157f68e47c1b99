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
set arms [list \
  [list [expr {$center + $control_half_width}] $band_bottom $core_right $band_middle east] \
  [list $center $band_middle $core_right $core_top west] \
  [list $core_left $band_middle $center $core_top west] \
  [list $core_left $band_bottom [expr {$center - $control_half_width}] $band_middle east]]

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
# A lane group's cells must stay inside its box, and other cells may enter it.
set regions {}
set group 0
foreach box $group_boxes {
  set region [odb::dbRegion_create $block lane_group_$group]
  $region setRegionType INCLUSIVE
  lassign $box left bottom right top
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
  lappend regions $region
  incr group
}

# Registers are found by name. A flat cell joins a group when every register that it
# feeds, through other flat cells, belongs to that group, so each lane's adders and
# selects go with its sums. Cells that feed several groups stay free.
proc is_register {inst} {
  return [regexp {^(DFF|SDF|ICG|fakeram)} [[$inst getMaster] getName]]
}

set owner [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.u_lane_array\.g_group\[(\d+)\]\.} [string map {\\ {}} [$inst getName]] -> group]} {
    dict set owner $inst $group
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" && [$iterm getNet] ne "NULL"} {
        lappend queue [list [$iterm getNet] $group]
      }
    }
  }
}
set registers [dict size $owner]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net group
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    continue
  }
  if {[dict exists $owner $inst]} {
    set previous [dict get $owner $inst]
    if {$previous eq $group || $previous eq "shared"} {
      continue
    }
    dict set owner $inst shared
    set group shared
  } else {
    dict set owner $inst $group
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [list [$iterm getNet] $group]
    }
  }
}

set members [lrepeat [llength $regions] 0]
dict for {inst group} $owner {
  if {$group ne "shared"} {
    [lindex $regions $group] addInst $inst
    lset members $group [expr {[lindex $members $group] + 1}]
  }
}
utl::info FLW 950 "lane group regions hold [join $members {, }] cells, $registers of them registers"
