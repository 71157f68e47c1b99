set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# SRAMS BY ROLE
set srams [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_capture\[(\d+)\]} $name -> index]} {
    dict set srams cap$index $inst
  } elseif {[regexp {u_training\.} $name]} {
    dict set srams train $inst
  } elseif {[regexp {u_tap_store\..*\[(\d+)\]} $name -> index]} {
    dict set srams tap$index $inst
  } else {
    utl::error FLW 901 "SRAM $name has no place in the floorplan"
  }
}
if {[dict size $srams] != 10} {
  utl::error FLW 902 "found [dict size $srams] SRAMs where the floorplan has ten: [dict keys $srams]"
}

# SRAM ROW
# Five face-to-face pairs along the south edge. The left SRAM of a pair is mirrored, so
# both pin faces (M4, on the master's west edge) meet across the wrapper channel.
set master [[dict get $srams cap0] getMaster]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set channel_width [snap 12.0 $site_width]
set pair_gap [snap 4.0 $site_width]
set pair_width [expr {2 * $sram_width + $channel_width}]
set row_width [expr {5 * $pair_width + 4 * $pair_gap}]
set row_left [expr {$core_left + [snap [expr {($core_right - $core_left - $row_width) / 2}] $site_width]}]

# The SRAM pins sit on M4 tracks only if the macro's bottom edge is on the 48 nm grid as
# well as on a row boundary.
set sram_bottom $core_bottom
while {abs(fmod($sram_bottom + 1e-6, 0.048)) > 2e-6} {
  set sram_bottom [expr {$sram_bottom + $row_height}]
}
set sram_top [expr {$sram_bottom + $sram_height}]

set pairs {{cap0 cap1} {cap2 cap3} {train tap0} {tap1 tap2} {cap4 cap5}}
set channels {}
set gaps {}
set x $row_left
foreach pair $pairs {
  lassign $pair west east
  set west_inst [dict get $srams $west]
  set east_inst [dict get $srams $east]
  $west_inst setOrient MY
  $west_inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $sram_bottom]
  set channel_left [expr {$x + $sram_width}]
  set channel_right [expr {$channel_left + $channel_width}]
  $east_inst setOrient R0
  $east_inst setLocation [ord::microns_to_dbu $channel_right] [ord::microns_to_dbu $sram_bottom]
  lappend channels [list $channel_left $channel_right]
  set x [expr {$channel_right + $sram_width}]
  lappend gaps [list $x [expr {$x + $pair_gap}]]
  set x [expr {$x + $pair_gap}]
  foreach inst [list $west_inst $east_inst] {
    $inst setPlacementStatus FIRM
  }
}
set gaps [lrange $gaps 0 end-1]
utl::info FLW 903 "SRAM row from x $row_left to [expr {$x - $pair_gap}] um, y $sram_bottom to $sram_top um"

# KEEP-OUTS
# A halo keeps cells off the SRAM edges, and rows are cut to match. Soft blockages keep
# the global placer out of the channel mouths, where the wrapper nets turn north, and out
# of the gaps between pairs.
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
dict for {role inst} $srams {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

set mouth_depth 6.0
foreach channel $channels {
  lassign $channel left right
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $left] [ord::microns_to_dbu [expr {$sram_top - $mouth_depth}]] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu [expr {$sram_top + $mouth_depth}]]]
  $blockage setSoft
}
foreach gap $gaps {
  lassign $gap left right
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $left] [ord::microns_to_dbu $sram_bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu [expr {$sram_top + $::env(MACRO_ROWS_HALO_Y)}]]]
  $blockage setSoft
}

# ROWS AND TAPS
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Rows under 14 um beside a macro can be left without a tap, and the channel rows are about
# 8 um long, so every row piece that has none gets a tap at each end.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach span [dict get $tapped [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {$found} {
    continue
  }
  set orient [$row getOrient]
  set tap_width [$tap_master getWidth]
  foreach left [list [$box xMin] [expr {[$box xMax] - $tap_width}]] {
    set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
    $tap setOrient $orient
    $tap setLocation $left [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added
  }
}
utl::info FLW 904 "added $added taps in short row pieces"

# PINS
# Chain pins alternate between M4 and M6 on the west edge, and each east pin takes the
# offset and layer of its west twin, so abutted instances join without routing.
set chain_pairs {}
lappend chain_pairs {cfg_in_valid cfg_out_valid} {cfg_in_first cfg_out_first} {cfg_in_ready cfg_out_ready}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend chain_pairs [list "cfg_in_data\[$bit\]" "cfg_out_data\[$bit\]"]
}
lappend chain_pairs {res_in_valid res_out_valid} {res_in_ready res_out_ready}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend chain_pairs [list "res_in_data\[$bit\]" "res_out_data\[$bit\]"]
}

set chain_pitch 0.384
set chain_span [expr {[llength $chain_pairs] * $chain_pitch}]
set lane_band_middle [expr {($sram_top + $core_top) / 2}]
set y [expr {$lane_band_middle + $chain_span / 2}]
set index 0
foreach pair $chain_pairs {
  lassign $pair west east
  if {$index % 2 == 0} {
    set layer M4
    set y_pin [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
  } else {
    set layer M6
    set y_pin [expr {0.016 + 0.064 * round(($y - 0.016) / 0.064)}]
  }
  place_pin -pin_name $west -layer $layer -location [list 0 $y_pin] -force_to_die_boundary
  place_pin -pin_name $east -layer $layer -location [list $die_right $y_pin] -force_to_die_boundary
  set y [expr {$y - $chain_pitch}]
  incr index
}

# South edge, M5. The clock and reset enter at the west end. Each capture SRAM pair takes
# the sample bits of its four channels under its wrapper channel, and the valid and frame
# bits go with the second pair, nearest the control cluster.
proc place_south {names center pitch} {
  set x [expr {$center - ([llength $names] - 1) * $pitch / 2}]
  foreach name $names {
    set x_pin [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M5 -location [list $x_pin 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

place_south {clk rst_n} [expr {$core_left + 2.0}] 1.92

set capture_channels [list [lindex $channels 0] [lindex $channels 1] [lindex $channels 4]]
for {set pair 0} {$pair < 3} {incr pair} {
  set names {}
  for {set bit [expr {64 * $pair}]} {$bit < 64 * ($pair + 1)} {incr bit} {
    lappend names "smp_data\[$bit\]"
  }
  if {$pair == 1} {
    lappend names smp_valid smp_frame
  }
  lassign [lindex $capture_channels $pair] left right
  place_south $names [expr {($left + $right) / 2}] 0.192
}

# North edge, M5. Scan chain i takes the i-th sixteenth of the block from the west, so its
# ends sit over that strip. The straps and scan enable are in the middle.
proc place_north {name x top} {
  set x_pin [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
  place_pin -pin_name $name -layer M5 -location [list $x_pin $top] -force_to_die_boundary
}

set strip_width [expr {($core_right - $core_left) / 16}]
for {set chain 0} {$chain < 16} {incr chain} {
  set middle [expr {$core_left + ($chain + 0.5) * $strip_width}]
  place_north "scan_in\[$chain\]" [expr {$middle - 0.96}] $die_top
  place_north "scan_out\[$chain\]" [expr {$middle + 0.96}] $die_top
}
set middle [expr {($core_left + $core_right) / 2}]
set x [expr {$middle - 4 * 0.96}]
foreach name {strap_id[3] strap_id[2] strap_id[1] strap_id[0] scan_en} {
  place_north $name $x $die_top
  set x [expr {$x + 1.92}]
}
