read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result] || !$result} {
    puts "FAIL supply $net is not connected in one piece"
    incr failures
  }
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MY}} {
    puts "FAIL macro $name is [$inst getOrient], not R0 or MY"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr failures
  }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAIL macros [$first getName] and [$second getName] overlap"
      incr failures
    }
  }
}
puts "macros: [llength $macros] checked"

# SPARE GROUPS
# Every planned group is there with its cells, near its point and out of the SRAM halos.
# Gate inputs sit on their group's tie cells, gates and ties are dont_touch, and each flop
# is free, on the ungated clock and the scan enable, with D tied low.
source [file join [file dirname [info script]] spare_plan.tcl]
set spare_reach [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : 15.0}]

proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {none {}}
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return [list cell [$master getName]]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {none {}}
}

set halos {}
foreach macro $macros {
  set box [$macro getBBox]
  set halo [$macro getHalo]
  lappend halos [list [$macro getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}

# Pair gaps, between the halos of two SRAMs side by side.
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    if {[$b xMin] >= [$a xMax] && [$b xMin] - [$a xMax] < [ord::microns_to_dbu 10.0] && [$a yMin] == [$b yMin]} {
      lappend halos [list "gap of [$first getName]" [$a xMax] [$a yMin] [$b xMin] [$a yMax]]
    }
  }
}

# Spares that a metal change has taken are listed beside the database, and only their ties
# and the flop's D are not judged.
set used [dict create]
set used_file [file join [file dirname $::env(CHECK_DB)] spares_used.txt]
if {[file exists $used_file]} {
  set source [open $used_file]
  foreach name [read $source] {
    dict set used $name 1
  }
  close $source
}

set region_counts [dict create]
set farthest [dict create]
set index 0
set spare_cells 0
foreach point $spare_points {
  lassign $point region x y
  set group [format "spare_%s_%02d" $region $index]
  incr index
  set point_x [ord::microns_to_dbu $x]
  set point_y [ord::microns_to_dbu $y]
  foreach halo $halos {
    lassign $halo macro left bottom right top
    if {$left <= $point_x && $point_x <= $right && $bottom <= $point_y && $point_y <= $top} {
      puts [format "FAIL spare group %s has its point (%.1f, %.1f) in the halo of %s" $group $x $y $macro]
      incr failures
    }
  }
  set expected [list tielo $spare_tie_low tiehi $spare_tie_high flop $spare_flop]
  foreach {name master value} $spare_gates {
    lappend expected $name $master
  }
  set found 1
  set sum_x 0.0
  set sum_y 0.0
  foreach {name master} $expected {
    set inst [$block findInst ${group}_$name]
    if {$inst eq "NULL"} {
      puts "FAIL spare ${group}_$name is missing"
      incr failures
      set found 0
      continue
    }
    incr spare_cells
    # Repair may size or swap the free flop.
    if {[[$inst getMaster] getName] ne $master && !($name eq "flop" && [string match SDFH* [[$inst getMaster] getName]])} {
      puts "FAIL spare ${group}_$name is [[$inst getMaster] getName], not $master"
      incr failures
    }
    if {![$inst isPlaced]} {
      puts "FAIL spare ${group}_$name is not placed"
      incr failures
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [ord::dbu_to_microns [$box xCenter]]}]
    set sum_y [expr {$sum_y + [ord::dbu_to_microns [$box yCenter]]}]
    foreach halo $halos {
      lassign $halo macro left bottom right top
      if {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
        puts "FAIL spare ${group}_$name lies in the halo of $macro"
        incr failures
      }
    }
    if {$name eq "flop"} {
      if {[$inst isDoNotTouch]} {
        puts "FAIL spare ${group}_flop is dont_touch, which stops the tree builder"
        incr failures
      }
      continue
    }
    if {![$inst isDoNotTouch]} {
      puts "FAIL spare ${group}_$name is not dont_touch"
      incr failures
    }
  }
  if {!$found} {
    continue
  }
  set distance [expr {hypot($sum_x / 14 - $x, $sum_y / 14 - $y)}]
  if {![dict exists $farthest $region] || $distance > [dict get $farthest $region]} {
    dict set farthest $region $distance
  }
  if {$distance > $spare_reach} {
    puts [format "FAIL spare group %s is %.1f um from its point (%.1f, %.1f), over %.0f um" $group $distance $x $y $spare_reach]
    incr failures
  } else {
    dict incr region_counts $region
  }

  # Ties
  set ties [dict create low [[[$block findInst ${group}_tielo] findITerm L] getNet] \
    high [[[$block findInst ${group}_tiehi] findITerm H] getNet]]
  dict for {value net} $ties {
    if {$net eq "NULL" || ![$net isDoNotTouch]} {
      puts "FAIL spare ${group} tie $value net is missing or not dont_touch"
      incr failures
    }
  }
  foreach {name master value} $spare_gates {
    if {[dict exists $used ${group}_$name]} {
      continue
    }
    foreach iterm [[$block findInst ${group}_$name] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne [dict get $ties $value]} {
        puts "FAIL spare ${group}_$name input [[$iterm getMTerm] getName] is not on its group's tie $value"
        incr failures
      }
    }
  }

  # Flop
  set flop [$block findInst ${group}_flop]
  if {![dict exists $used ${group}_flop] && [[$flop findITerm D] getNet] ne [dict get $ties low]} {
    puts "FAIL spare ${group}_flop D is not tied low"
    incr failures
  }
  if {[driver_through_buffers [[$flop findITerm SE] getNet]] ne {port scan_en}} {
    puts "FAIL spare ${group}_flop SE is not on the scan enable"
    incr failures
  }
  if {[driver_through_buffers [[$flop findITerm CLK] getNet]] ne {port clk}} {
    puts "FAIL spare ${group}_flop CLK is not on the ungated clock"
    incr failures
  }
}
foreach region $spare_regions {
  set planned [llength [lsearch -all -index 0 $spare_points $region]]
  set count [expr {[dict exists $region_counts $region] ? [dict get $region_counts $region] : 0}]
  if {$count != $planned} {
    puts "FAIL spare groups in region $region: $count of $planned"
    incr failures
  }
}
puts "spares used: [dict size $used]"
puts "spares farthest from their points: [join [lmap region $spare_regions {format "%s %.1f um" $region [expr {[dict exists $farthest $region] ? [dict get $farthest $region] : 0}]}] {, }], limit $spare_reach um"
puts "spares: [join [lmap region $spare_regions {format "%s %d" $region [expr {[dict exists $region_counts $region] ? [dict get $region_counts $region] : 0}]}] {, }] groups, $spare_cells cells"

# TAPS
# Every row piece holds a tap, the short ones beside the SRAMs and at the row's ends too.
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set untapped 0
set pieces 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr pieces
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach span [dict get $tapped [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    if {$untapped < 10} {
      puts [format "FAIL row piece %s at (%.3f, %.3f) has no tap" [$row getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
    incr untapped
    incr failures
  }
}
puts "taps: $pieces row pieces, $untapped without a tap"

# CHAINS
# Sixteen chains of 602 or 603 flops, spare flops included.
set chain_file [file join [file dirname $::env(CHECK_DB)] scan_chains.txt]
if {![file exists $chain_file]} {
  puts "FAIL no chain list $chain_file"
  incr failures
} else {
  set lengths [dict create]
  set chained [dict create]
  set source [open $chain_file]
  while {[gets $source line] >= 0} {
    lassign $line chain position name
    dict incr lengths $chain
    dict set chained $name 1
  }
  close $source
  if {[dict size $lengths] != 16} {
    puts "FAIL [dict size $lengths] scan chains, not 16"
    incr failures
  }
  dict for {chain length} $lengths {
    if {$length != 602 && $length != 603} {
      puts "FAIL scan chain $chain has $length flops, not 602 or 603"
      incr failures
    }
  }
  set spare_flops 0
  set index 0
  foreach point $spare_points {
    set name [format "spare_%s_%02d_flop" [lindex $point 0] $index]
    incr index
    if {[dict exists $chained $name]} {
      incr spare_flops
    } else {
      puts "FAIL spare flop $name is in no chain"
      incr failures
    }
  }
  puts "chains: [join [lsort -integer [dict values $lengths]] { }] flops, $spare_flops spare flops chained"
}

if {$failures} {
  puts "placed design check: FAIL ($failures)"
  exit 1
}
puts "placed design check: PASS"
