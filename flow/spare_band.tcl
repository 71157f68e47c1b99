# SPARE POINTS FROM THE NORTH BAND
# The derivative's points follow its own floorplan: the band from the SRAM tops plus halo
# to the core top, the control cluster where global placement put it, and the chain pins.
# The flow writes them beside its results, and the placed-design check reads them back,
# because the cluster has moved by the time the check runs.
if {[info exists ::env(CHECK_DB)]} {
  set points_file [file join [file dirname $::env(CHECK_DB)] spare_points.txt]
  if {![file exists $points_file]} {
    utl::error FLW 965 "no spare points $points_file"
  }
  set source [open $points_file]
  while {[gets $source line] >= 0} {
    if {[llength $line] == 3} {
      lappend spare_points $line
    }
  }
  close $source
  return
}

set band_block [ord::get_db_block]
set band_core [$band_block getCoreArea]
set band_left [ord::dbu_to_microns [$band_core xMin]]
set band_right [ord::dbu_to_microns [$band_core xMax]]
set band_top [ord::dbu_to_microns [$band_core yMax]]
set band_width [expr {$band_right - $band_left}]

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# BAND
set band_bottom 0.0
foreach inst [$band_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set top [expr {[[$inst getBBox] yMax] + [[$inst getHalo] yMax]}]
    set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns $top])}]
  }
}
set band_height [expr {$band_top - $band_bottom}]

# CONTROL CLUSTER
# The box between the 10th and 90th percentiles of the cluster's registers in the band, so
# that a few registers pulled toward the SRAM channels or the lanes do not stretch it.
set cluster_patterns {
  {^u_core\.u_sequencer\.} {^u_core\.u_scaler\.} {^u_regs\.} {^u_cfg\.u_reply\.}
  {^u_res\.center_} {^u_cfg\.center_} {^u_core\.u_cmd_dist\.root_}
}
set cluster_x {}
set cluster_y {}
foreach inst [$band_block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $cluster_patterns {
    if {[regexp $pattern $name]} {
      set box [$inst getBBox]
      set y [ord::dbu_to_microns [$box yCenter]]
      if {$y > $band_bottom} {
        lappend cluster_x [ord::dbu_to_microns [$box xCenter]]
        lappend cluster_y $y
      }
      break
    }
  }
}
if {[llength $cluster_x] < 100} {
  utl::error FLW 966 "found [llength $cluster_x] control cluster registers in the band"
}
set cluster_left [percentile $cluster_x 0.1]
set cluster_right [percentile $cluster_x 0.9]
set cluster_bottom [expr {max([percentile $cluster_y 0.1], $band_bottom + 2.0)}]
set cluster_top [percentile $cluster_y 0.9]

# CHAIN PINS
set pin_bottom 1e9
set pin_top -1e9
foreach bterm [$band_block getBTerms] {
  if {[string match cfg_in_* [$bterm getName]] || [string match res_in_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set pin_bottom [expr {min($pin_bottom, [ord::dbu_to_microns [$box yMin]])}]
    set pin_top [expr {max($pin_top, [ord::dbu_to_microns [$box yMax]])}]
  }
}

# POINTS
# In release 2.2's order, so that each group keeps its name: two rows of ten over the lane
# band, then three on each side of the cluster in two lower rows, a 5 x 4 grid over the
# cluster, and a column of six along each chain-stage strip.
set strip_depth 10.0
foreach fraction {0.62 0.86} {
  for {set column 0} {$column < 10} {incr column} {
    lappend spare_points [list lane [expr {$band_left + ($column + 0.5) * $band_width / 10}] \
      [expr {$band_bottom + $fraction * $band_height}]]
  }
}
set west_span [expr {$cluster_left - $band_left - $strip_depth}]
set east_span [expr {$band_right - $strip_depth - $cluster_right}]
foreach fraction {0.13 0.37} {
  set y [expr {$band_bottom + $fraction * $band_height}]
  for {set column 0} {$column < 3} {incr column} {
    lappend spare_points [list lane [expr {$band_left + $strip_depth + ($column + 0.5) * $west_span / 3}] $y]
  }
  for {set column 0} {$column < 3} {incr column} {
    lappend spare_points [list lane [expr {$cluster_right + ($column + 0.5) * $east_span / 3}] $y]
  }
}
for {set row 0} {$row < 4} {incr row} {
  for {set column 0} {$column < 5} {incr column} {
    lappend spare_points [list control \
      [expr {$cluster_left + ($column + 0.5) * ($cluster_right - $cluster_left) / 5}] \
      [expr {$cluster_bottom + ($row + 0.5) * ($cluster_top - $cluster_bottom) / 4}]]
  }
}
for {set row 0} {$row < 6} {incr row} {
  set y [expr {$pin_bottom + 3.0 + $row * ($pin_top - $pin_bottom - 6.0) / 5}]
  lappend spare_points [list west [expr {$band_left + 5.0}] $y]
  lappend spare_points [list east [expr {$band_right - 5.0}] $y]
}

set sink [open [file join $::env(RESULTS_DIR) spare_points.txt] w]
foreach point $spare_points {
  puts $sink [format "%s %.3f %.3f" {*}$point]
}
close $sink
utl::info FLW 967 [format "spare points from the band %.2f to %.2f um and the cluster (%.1f %.1f) (%.1f %.1f)" \
  $band_bottom $band_top $cluster_left $cluster_bottom $cluster_right $cluster_top]
