set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set output $::env(LANE_REPORT_DIR)
set project [file dirname [file dirname [file normalize [info script]]]]
set def [expr {[info exists ::env(LANE_DEF)] ? $::env(LANE_DEF) : "$results/6_final.def"}]
set spef $results/6_final.spef
file mkdir $output

proc fail {message} {
  puts "lane groups FAILED: $message"
  exit 1
}

foreach file [list $def $spef] {
  if {![file exists $file]} {
    fail "no $file"
  }
}

# LIBRARIES OF THE SLOW CORNER
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
  dict for {group date} $dates {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# LAYOUT, CONSTRAINTS AND PARASITICS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $def
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# LANES AND COMMAND REGISTERS BY NAME
# Registers and clock gates keep their hierarchical names, so a lane is every cell under
# its u_lane. Combinational cells are flat and belong to no lane here.
set block [ord::get_db_block]
set lane_pattern {^u_core\.u_lane_array\.g_group\[(\d+)\]\.u_group\.g_lane\[(\d+)\]\.u_lane\.(.*)$}
set control_pattern {^(u_core\.(u_sequencer|u_cmd_dist|u_feed|u_training|u_scaler|u_tap_store|u_drain)|u_cfg|u_regs)\.}
set group_cells [dict create]
set lane_cells [dict create]
set lane_commands [dict create]
set command_registers [dict create root {} mid {} group {}]
set command_insts [dict create]
set control_cells {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $lane_pattern $name -> group lane rest]} {
    dict lappend group_cells $group $inst
    dict lappend lane_cells [list $group $lane] $inst
    if {[string match lane_command* $rest]} {
      dict lappend lane_commands [list $group $lane] $name
    }
    continue
  }
  if {[regexp {^u_core\.u_cmd_dist\.(root|mid|group)_command\[} $name -> stage]} {
    dict lappend command_registers $stage $name
    dict set command_insts $name $inst
  }
  if {[regexp $control_pattern $name] && ![regexp {u_cfg\.u_(in|out)_stage} $name] && ![[$inst getMaster] isBlock]} {
    lappend control_cells $inst
  }
}

set groups [lsort -integer [dict keys $group_cells]]
if {![llength $groups]} {
  fail "no lane cells under u_core.u_lane_array"
}
set lanes_per_group {}
foreach group $groups {
  lappend lanes_per_group [llength [lsearch -all -index 0 [dict keys $lane_cells] $group]]
}
if {[llength [lsort -unique $lanes_per_group]] != 1} {
  fail "groups hold unequal lane counts: $lanes_per_group"
}
set lanes_per_group [lindex $lanes_per_group 0]
dict for {stage names} $command_registers {
  if {![llength $names]} {
    fail "no $stage command registers under u_core.u_cmd_dist"
  }
}
puts "[llength $groups] groups of $lanes_per_group lanes, [llength [dict get $command_registers group]] group register bits"

# GEOMETRY
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc extent {insts} {
  set xs {}
  set ys {}
  set left {}
  set bottom {}
  set right {}
  set top {}
  foreach inst $insts {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
    set box [$inst getBBox]
    lappend left [$box xMin]
    lappend bottom [$box yMin]
    lappend right [$box xMax]
    lappend top [$box yMax]
  }
  set count [llength $insts]
  return [lmap value [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
    [tcl::mathfunc::min {*}$left] [tcl::mathfunc::min {*}$bottom] \
    [tcl::mathfunc::max {*}$right] [tcl::mathfunc::max {*}$top]] {microns $value}]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# ROUTED LENGTH
# The final DEF holds each net as loose wire pieces and vias, so the wire is rebuilt as a
# graph of points on layers and searched from the driver's pin to the load's. A piece that
# ends on the middle of another is joined there.
set graphs [dict create]

proc wire_graph {net} {
  global graphs
  set key [$net getName]
  if {[dict exists $graphs $key]} {
    return [dict get $graphs $key]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    dict set graphs $key {}
    return {}
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous {}
  set pieces {}
  set edges [dict create]
  set points [dict create]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set previous [$decoder getPoint]
      dict set points [list $layer {*}$previous] 1
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      dict set points [list $layer {*}$point] 1
      if {[llength $previous]} {
        lappend pieces [list $layer {*}$previous {*}$point]
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [[$decoder getVia] getTechVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      set below [list $bottom {*}$previous]
      set above [list $top {*}$previous]
      dict set points $below 1
      dict set points $above 1
      dict lappend edges $below [list $above 0]
      dict lappend edges $above [list $below 0]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }

  foreach piece $pieces {
    lassign $piece layer x1 y1 x2 y2
    set along {}
    foreach node [dict keys $points] {
      lassign $node node_layer x y
      if {$node_layer ne $layer} {
        continue
      }
      if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
        lappend along [list $y $node]
      } elseif {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} {
        lappend along [list $x $node]
      }
    }
    set along [lsort -real -index 0 $along]
    for {set index 1} {$index < [llength $along]} {incr index} {
      lassign [lindex $along [expr {$index - 1}]] from_position from
      lassign [lindex $along $index] to_position to
      set length [expr {$to_position - $from_position}]
      dict lappend edges $from [list $to $length]
      dict lappend edges $to [list $from $length]
    }
  }
  set graph [list [dict keys $points] $edges]
  dict set graphs $key $graph
  return $graph
}

# Wire points that lie on a pin, or the nearest ones within a micron of it.
proc attach {graph iterm} {
  set box [$iterm getBBox]
  set best {}
  set best_distance 1000
  foreach node [lindex $graph 0] {
    lassign $node layer x y
    set distance [expr {max([$box xMin] - $x, 0, $x - [$box xMax]) + max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {$distance < $best_distance} {
      set best [list $node]
      set best_distance $distance
    } elseif {$distance == $best_distance} {
      lappend best $node
    }
  }
  return [lmap node $best {list $node $best_distance}]
}

# Length along the routed wire from one pin to another in dbu, or -1 where the wire does
# not join them.
proc routed_length {net driver load} {
  set graph [wire_graph $net]
  if {![llength $graph]} {
    return -1
  }
  set sources [attach $graph $driver]
  set targets [dict create]
  foreach entry [attach $graph $load] {
    dict set targets {*}$entry
  }
  if {![llength $sources] || ![dict size $targets]} {
    return -1
  }
  set edges [lindex $graph 1]
  set distance [dict create]
  set open [dict create]
  foreach entry $sources {
    dict set distance {*}$entry
    dict set open {*}$entry
  }
  set done [dict create]
  while {[dict size $open]} {
    set node ""
    set nearest 0
    dict for {candidate value} $open {
      if {$node eq "" || $value < $nearest} {
        set node $candidate
        set nearest $value
      }
    }
    dict unset open $node
    dict set done $node 1
    if {[dict exists $targets $node]} {
      return [expr {$nearest + [dict get $targets $node]}]
    }
    if {![dict exists $edges $node]} {
      continue
    }
    foreach edge [dict get $edges $node] {
      lassign $edge next length
      if {[dict exists $done $next]} {
        continue
      }
      set through [expr {$nearest + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        dict set distance $next $through
        dict set open $next $through
      }
    }
  }
  return -1
}

# PATHS
# The worst setup path between two registers, with its data pins in order from the
# launching register's output to the capturing register's input.
proc worst_path {from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set pins {}
  foreach pin [[$end path] pins] {
    if {[get_property $pin is_register_clock]} {
      break
    }
    set pins [linsert $pins 0 $pin]
  }
  return [list [sta::time_sta_ui [$end slack]] $pins]
}

# Routed length of a path's nets, hop by hop, and the pin-to-pin distance between its two
# registers, both in um. A hop whose wire does not join its pins counts at its Manhattan
# distance and is counted in the summary.
set estimated_hops 0
set routed_hops 0

proc path_length {pins} {
  global estimated_hops routed_hops
  set total 0
  for {set index 0} {$index + 1 < [llength $pins]} {incr index 2} {
    set driver [sta::sta_to_db_pin [lindex $pins $index]]
    set load [sta::sta_to_db_pin [lindex $pins [expr {$index + 1}]]]
    set length [routed_length [$driver getNet] $driver $load]
    if {$length < 0} {
      set length [manhattan [pin_point $driver] [pin_point $load]]
      incr estimated_hops
    } else {
      incr routed_hops
    }
    set total [expr {$total + $length}]
  }
  set direct [manhattan [pin_point [sta::sta_to_db_pin [lindex $pins 0]]] [pin_point [sta::sta_to_db_pin [lindex $pins end]]]]
  return [list [microns $total] [microns $direct]]
}

proc register_of {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

# Data inputs of cells, without the scan pins and clocks. The scan chains are stitched by
# location and run between neighboring groups, so a scan input says nothing of a group.
proc data_inputs {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] ni {SI SE CLK}} {
      lappend pins $pin
    }
  }
  return $pins
}

# GROUP REGISTERS
# A group register bit belongs to the group whose lane command registers it reaches.
set group_bits [dict create]
set lane_group [dict create]
dict for {key names} $lane_commands {
  foreach name $names {
    dict set lane_group $name $key
  }
}
foreach name [dict get $command_registers group] {
  set cell [get_cells $name]
  set reached [dict create]
  foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction==output"] -flat -endpoints_only] {
    if {[get_property $pin lib_pin_name] in {SI SE}} {
      continue
    }
    set endpoint [register_of $pin]
    if {[dict exists $lane_group $endpoint]} {
      dict lappend reached [lindex [dict get $lane_group $endpoint] 0] $endpoint
    }
  }
  if {[dict size $reached] != 1} {
    fail "group register $name reaches the lanes of [dict size $reached] groups ([dict keys $reached])"
  }
  dict for {group endpoints} $reached {
    dict lappend group_bits $group [list $name $endpoints]
  }
}
foreach group $groups {
  if {![dict exists $group_bits $group]} {
    fail "group $group has no command register"
  }
}

# MEASURES BY GROUP
set root_names [dict get $command_registers root]
set mid_names [dict get $command_registers mid]
set rows {}
foreach group $groups {
  lassign [extent [dict get $group_cells $group]] x y left bottom right top
  set register_insts [lmap entry [dict get $group_bits $group] {dict get $command_insts [lindex $entry 0]}]
  lassign [extent $register_insts] register_x register_y
  set offset [expr {abs($register_x - $x) + abs($register_y - $y)}]

  # Root to mid to group register, for each bit.
  set root_slack 1e9
  set root_routed 0
  set root_direct 0
  foreach entry [dict get $group_bits $group] {
    set name [lindex $entry 0]
    set cell [get_cells $name]
    set mids [lsearch -all -inline -glob \
      [lmap pin [get_fanin -to [data_inputs $cell] -flat -startpoints_only] {register_of $pin}] \
      u_core.u_cmd_dist.mid_command*]
    if {[llength [lsort -unique $mids]] != 1} {
      fail "group register $name is fed by [llength [lsort -unique $mids]] mid registers"
    }
    set mid [lindex $mids 0]
    set second [worst_path [get_cells $mid] [data_inputs $cell]]
    set first [worst_path [get_cells $root_names] [data_inputs [get_cells $mid]]]
    if {![llength $first] || ![llength $second]} {
      fail "no timed path from the command root through $mid to $name"
    }
    lassign [path_length [lindex $first 1]] first_routed first_direct
    lassign [path_length [lindex $second 1]] second_routed second_direct
    set root_slack [expr {min($root_slack, [lindex $first 0], [lindex $second 0])}]
    set root_routed [expr {max($root_routed, $first_routed + $second_routed)}]
    set root_direct [expr {max($root_direct, $first_direct + $second_direct)}]
  }

  # Group register to every lane command register it feeds.
  set lane_slack 1e9
  set lane_routed 0
  set lane_direct 0
  set farthest ""
  foreach entry [dict get $group_bits $group] {
    lassign $entry name endpoints
    foreach endpoint $endpoints {
      set path [worst_path [get_cells $name] [data_inputs [get_cells $endpoint]]]
      if {![llength $path]} {
        fail "no timed path from $name to $endpoint"
      }
      lassign [path_length [lindex $path 1]] routed direct
      set lane_slack [expr {min($lane_slack, [lindex $path 0])}]
      set lane_direct [expr {max($lane_direct, $direct)}]
      if {$routed > $lane_routed} {
        set lane_routed $routed
        set farthest [lindex [dict get $lane_group $endpoint] 1]
      }
    }
  }

  # The lanes' own command registers into their sums and clock gates.
  set commands [concat {*}[dict values [dict filter $lane_commands key [list $group *]]]]
  set cells [data_inputs [get_cells [lmap inst [dict get $group_cells $group] {string map {\\ {}} [$inst getName]}]]]
  set inside [worst_path [get_cells $commands] $cells]
  set group_end [worst_path [get_cells [lmap entry [dict get $group_bits $group] {lindex $entry 0}]] $cells]
  if {![llength $inside] || ![llength $group_end]} {
    fail "no timed path into the lanes of group $group"
  }
  set lane_slack [expr {min($lane_slack, [lindex $group_end 0])}]

  set first_lane [expr {$group * $lanes_per_group}]
  lappend rows [list $group $first_lane [expr {$first_lane + $lanes_per_group - 1}] \
    $x $y $left $bottom $right $top $register_x $register_y $offset \
    $root_routed $root_direct $lane_routed $lane_direct [expr {$first_lane + $farthest}] \
    $root_slack $lane_slack [lindex $inside 0]]
}

# PLACES OF NOTE
lassign [extent [lmap name $root_names {dict get $command_insts $name}]] root_x root_y
lassign [extent $control_cells] control_x control_y control_left control_bottom control_right control_top
set sram_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_top [expr {max($sram_top, [microns [[$inst getBBox] yMax]])}]
  }
}
set die [$block getDieArea]

# RST TABLE
set table [open $output/lane_groups.rst w]
puts $table ".. list-table::"
puts $table "   :header-rows: 1"
puts $table ""
foreach heading {Group Lanes {Centroid (um)} {Bounding box (um)} {Group register (um)} \
  {Register from centroid (um)} {Root to group, routed / direct (um)} \
  {Group to farthest lane, routed / direct (um)} {Farthest lane} \
  {Slack root to group (ps)} {Slack group to lanes (ps)} {Slack in the lanes (ps)}} {
  set marker [expr {$heading eq "Group" ? "   * - " : "     - "}]
  puts $table "$marker$heading"
}
foreach row $rows {
  lassign $row group first last x y left bottom right top register_x register_y offset \
    root_routed root_direct lane_routed lane_direct farthest root_slack lane_slack inside_slack
  set cells [list $group "$first to $last" \
    [format "%.1f, %.1f" $x $y] \
    [format "%.1f to %.1f, %.1f to %.1f" $left $right $bottom $top] \
    [format "%.1f, %.1f" $register_x $register_y] \
    [format "%.1f" $offset] \
    [format "%.1f / %.1f" $root_routed $root_direct] \
    [format "%.1f / %.1f" $lane_routed $lane_direct] \
    $farthest \
    [format "%+.1f" $root_slack] [format "%+.1f" $lane_slack] [format "%+.1f" $inside_slack]]
  puts $table "   * - [lindex $cells 0]"
  foreach cell [lrange $cells 1 end] {
    puts $table "     - $cell"
  }
}
close $table

# SUMMARY
set summary [open $output/lane_groups.txt w]
set lines {}
lappend lines [format "die %.1f x %.1f um, SRAM row up to y %.1f um" \
  [microns [$die xMax]] [microns [$die yMax]] $sram_top]
lappend lines [format "command root centroid %.1f, %.1f um; control cluster centroid %.1f, %.1f um, box %.1f to %.1f, %.1f to %.1f um" \
  $root_x $root_y $control_x $control_y $control_left $control_right $control_bottom $control_top]
foreach name [concat [lsort -dictionary $root_names] [lsort -dictionary $mid_names]] {
  lassign [extent [list [dict get $command_insts $name]]] register_x register_y
  lappend lines [format "%-40s at %.1f, %.1f um" $name $register_x $register_y]
}
lappend lines ""
lappend lines [format "%-5s %-9s %-14s %-30s %-14s %7s %15s %15s %5s %8s %8s %8s" group lanes centroid \
  "bounding box" register offset "root routed/dir" "lane routed/dir" far "root ps" "lane ps" "in ps"]
foreach row $rows {
  lassign $row group first last x y left bottom right top register_x register_y offset \
    root_routed root_direct lane_routed lane_direct farthest root_slack lane_slack inside_slack
  lappend lines [format "%-5d %-9s %-14s %-30s %-14s %7.1f %15s %15s %5d %+8.1f %+8.1f %+8.1f" $group "$first-$last" \
    [format "%.1f,%.1f" $x $y] [format "%.1f-%.1f, %.1f-%.1f" $left $right $bottom $top] \
    [format "%.1f,%.1f" $register_x $register_y] $offset \
    [format "%.1f/%.1f" $root_routed $root_direct] [format "%.1f/%.1f" $lane_routed $lane_direct] \
    $farthest $root_slack $lane_slack $inside_slack]
}
lappend lines ""
lappend lines "lane centroids (um), lanes in shift-line order, and their distance from the command root"
set lane 0
set farthest_lane 0
set farthest_distance 0
foreach group $groups {
  for {set index 0} {$index < $lanes_per_group} {incr index} {
    lassign [extent [dict get $lane_cells [list $group $index]]] x y
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    lappend lines [format "lane %2d group %d  %6.1f %6.1f  %6.1f" $lane $group $x $y $distance]
    if {$distance > $farthest_distance} {
      set farthest_lane $lane
      set farthest_distance $distance
    }
    incr lane
  }
}
lappend lines [format "farthest lane from the command root: lane %d, %.1f um (Manhattan, centroids)" $farthest_lane $farthest_distance]
lappend lines ""
lappend lines "lengths: $routed_hops hops along the routed wire, $estimated_hops at pin-to-pin Manhattan distance"
lappend lines "slack at SS, func constraints, propagated clock, parasitics from [file tail $spef]"
foreach line $lines {
  puts $line
  puts $summary $line
}
close $summary
puts "lane groups measured: [llength $groups] groups, table in $output/lane_groups.rst"
