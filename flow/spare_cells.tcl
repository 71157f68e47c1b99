source $::env(PROJECT_DIR)/flow/spare_plan.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Follows a port's net through the input buffer that the flow may have given it.
proc port_net {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set net [[$buffer getFirstOutput] getNet]
    }
  }
  return $net
}

proc row_at {block y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax]} {
      return $row
    }
  }
  utl::error FLW 961 "no placement row at y [ord::dbu_to_microns $y] um for a spare group"
}

# NETS THAT THE FLOPS JOIN
# The clock is the ungated one at the port, so the tree builder gives each flop a leaf
# near its group. The scan enable is the net that the other scan flops' SE pins are on.
set clock_net [port_net $block clk]
set scan_enable_net [port_net $block scan_en]

# GROUPS
# Each group's cells are set down in two short runs of rows around its point and left
# to detailed placement to legalize.
set index 0
set cells 0
foreach point $spare_points {
  lassign $point region x y
  set group [format "spare_%s_%02d" $region $index]
  set low [odb::dbNet_create $block ${group}_tie_low]
  set high [odb::dbNet_create $block ${group}_tie_high]

  set members {}
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${group}_tielo]
  [$tie findITerm L] connect $low
  lappend members $tie
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${group}_tiehi]
  [$tie findITerm H] connect $high
  lappend members $tie
  foreach {name master value} $spare_gates {
    set gate [odb::dbInst_create $block [$db findMaster $master] ${group}_$name]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {$value eq "low" ? $low : $high}]
      }
    }
    lappend members $gate
  }
  foreach member $members {
    $member setDoNotTouch 1
  }

  # The chain stitching connects SI.
  set flop [odb::dbInst_create $block [$db findMaster $spare_flop] ${group}_flop]
  [$flop findITerm D] connect $low
  [$flop findITerm SE] connect $scan_enable_net
  [$flop findITerm CLK] connect $clock_net
  lappend members $flop
  $low setDoNotTouch 1
  $high setDoNotTouch 1

  set left [ord::microns_to_dbu [expr {$x - 3.0}]]
  set cursor $left
  set base [ord::microns_to_dbu $y]
  set row [row_at $block $base]
  foreach member $members {
    set width [[$member getMaster] getWidth]
    if {$cursor + $width > $left + [ord::microns_to_dbu 6.0]} {
      set cursor $left
      set row [row_at $block [expr {[[$row getBBox] yMax] + 1}]]
    }
    $member setOrient [$row getOrient]
    $member setLocation $cursor [[$row getBBox] yMin]
    $member setPlacementStatus PLACED
    set cursor [expr {$cursor + $width}]
  }
  incr cells [llength $members]
  incr index
}
global_connect
utl::info FLW 960 "inserted $index spare groups of [expr {$cells / $index}] cells, $cells cells"
