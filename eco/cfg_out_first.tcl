source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# PORT BUFFERS
# Each chain output leaves through a buffer at its pin. The flag and the valid are found at
# the inputs of these buffers, whatever the nets are called.
proc port_buffer {block port} {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    error "eco: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set buffer [$iterm getInst]
      if { ![[$buffer getMaster] isCore] || ![string match "BUF*" [[$buffer getMaster] getName]] } {
        error "eco: $port is driven by [[$buffer getMaster] getName], not a buffer"
      }
      return $buffer
    }
  }
  error "eco: no driver on $port"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no input"
}

set first_buffer [port_buffer $block cfg_out_first]
set valid_buffer [port_buffer $block cfg_out_valid]
set first_input [input_iterm $first_buffer]
set first_net [$first_input getNet]
set valid_net [[input_iterm $valid_buffer] getNet]
puts "eco: flag net [$first_net getName] into [$first_buffer getName], valid net [$valid_net getName] into [$valid_buffer getName]"

# START STATE
# Every placed instance and its place, to count what moves.
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# GATE
# The flag is shown only with valid: an AND between the flag's net and its port buffer,
# with the valid net as its second input.
global_route -start_incremental

set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set gate [odb::dbInst_create $block $gate_master eco_cfg_out_first_gate]
set gate_net [odb::dbNet_create $block eco_cfg_out_first]
$gate_net setSigType SIGNAL

$first_input disconnect
$first_input connect $gate_net
[$gate findITerm A] connect $first_net
[$gate findITerm B] connect $valid_net
[$gate findITerm Y] connect $gate_net

# PLACE
# Beside the flag's driver and the two buffers. The nearest run of filler and decap cells in
# a row that is as wide as the gate is cleared, the gate takes its left end, and the rest of
# the run is filled again, so that no logic cell moves. A run that the gate fills exactly
# needs no new filler, so it is taken up to 3 um farther away.
set first_driver NULL
foreach iterm [$first_net getITerms] {
  if { [$iterm isOutputSignal] } {
    set first_driver [$iterm getInst]
  }
}
set anchors [list $first_buffer $valid_buffer]
if { $first_driver != "NULL" } {
  lappend anchors $first_driver
}
set target_x 0
set target_y 0
foreach anchor $anchors {
  set box [$anchor getBBox]
  set target_x [expr { $target_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $anchors] }]
  set target_y [expr { $target_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $anchors] }]
}

set gate_width [$gate_master getWidth]
set window [expr { 10 * [$db getDbuPerMicron] }]
set spacers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "CORE_SPACER" } {
    continue
  }
  set box [$inst getBBox]
  if { abs([$box xMin] - $target_x) < $window && abs([$box yMin] - $target_y) < $window } {
    lappend spacers [list [$box yMin] [$box xMin] [$box xMax] $inst]
  }
}

set best {}
set best_distance inf
set best_cost inf
foreach row_spacers [lsort -index 0 -integer [lsort -index 1 -integer $spacers]] {
  lassign $row_spacers y x_min x_max inst
  if { [info exists run_y] && $run_y == $y && $run_end == $x_min } {
    lappend run $inst
    set run_end $x_max
  } else {
    set run [list $inst]
    set run_y $y
    set run_start $x_min
    set run_end $x_max
  }

  # Ends of runs as wide as the gate, nearest first
  while { [llength $run] > 1 && $run_end - [[[lindex $run 1] getBBox] xMin] >= $gate_width } {
    set run [lrange $run 1 end]
    set run_start [[[lindex $run 0] getBBox] xMin]
  }
  if { $run_end - $run_start >= $gate_width } {
    set distance [expr { abs($run_start + $gate_width / 2.0 - $target_x) + abs($y - $target_y) }]
    set cost $distance
    if { $run_end - $run_start > $gate_width } {
      set cost [expr { $cost + 3 * [$db getDbuPerMicron] }]
    }
    if { $cost < $best_cost } {
      set best_cost $cost
      set best_distance $distance
      set best [list $run_start $y [[lindex $run 0] getOrient] $run]
    }
  }
}
if { $best == {} } {
  error "eco: no free run of [expr { $gate_width / double([$db getDbuPerMicron]) }] um within 10 um of the port buffers"
}

lassign $best gate_x gate_y gate_orient cleared
set cleared_names {}
foreach inst $cleared {
  lappend cleared_names [$inst getName]
  odb::dbInst_destroy $inst
}
$gate setOrient $gate_orient
$gate setLocation $gate_x $gate_y
$gate setPlacementStatus PLACED
puts "eco: [$gate getName] placed at ([expr { $gate_x / 1000.0 }], [expr { $gate_y / 1000.0 }]) um, $gate_orient, [format %.2f [expr { $best_distance / 1000.0 }]] um from its fan-in and fan-out"
puts "eco: spacers cleared: [join $cleared_names { }]"

global_connect
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
check_placement -verbose

# ROUTE
# Only the nets whose pins changed lose their wires.
set touched [list $first_net $valid_net $gate_net]
foreach net $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: nets unrouted: [join [lmap net $touched { $net getName }] { }]"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER] } {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if { [env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER] } {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args
check_antennas

# MOVED CELLS
set moved {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_places $name] } {
    lappend added $name
  } elseif { [dict get $start_places $name] != [list {*}[$inst getLocation] [$inst getOrient]] } {
    lappend moved $name
  }
}
puts "eco: cells added [llength $added]: [join $added { }]"
puts "eco: cells moved [llength $moved]: [join $moved { }]"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: done"
