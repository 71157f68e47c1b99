source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]

# TAPPED NETS
# Found by function in this database's netlist and proved against the RTL before this step.
set taps [dict create]
set source [open $::env(ECO_TAPS_FOUND)]
while {[gets $source line] >= 0} {
  lassign $line name net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 970 "tapped net $net_name of $name is not in the database"
  }
  dict set taps $name $net
}
close $source

# Registers by their RTL name, whatever suffix synthesis gave them.
proc register {block name} {
  foreach inst [$block getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
      return $inst
    }
  }
  utl::error FLW 971 "register $name is not in the database"
}

# THE CHANGE
# saturation_seen is a spare flop whose D is its next state, so its QN is the bit's
# complement. Gates, in order: name, spare kind, register that it stands near, and its
# inputs (pin, then a tapped net, an earlier gate or the flop's QN).
set flop_near u_regs.overrun_seen
set gates {
  set      aoi22 u_core.u_scaler.rounded_valid {A1 fits_i A2 fits_q B1 scaler_valid_n B2 scaler_valid_n}
  clear    nor2  u_regs.overrun_seen           {A write_status_n B write_data_11_n}
  keep     nor2  u_regs.overrun_seen           {A flop B clear}
  hold_n   nor2  u_regs.overrun_seen           {A set B keep}
  next     nor2  u_regs.overrun_seen           {A reset B hold_n}
  status   nor2  u_cfg.u_reply.data[11]        {A read_status_n B flop}
  read_n   nand2 u_cfg.u_reply.data[11]        {A training_n B status}
  data_11  nand2 u_cfg.u_reply.data[11]        {A read_data_11_next_n B read_n}
  data_n   inv   u_cfg.u_reply.data[16]        {A read_data_16_next}
  data_16  oai22 u_cfg.u_reply.data[16]        {A1 data_n A2 data_n B1 training B2 read_id_n}
}
set loads {
  next    {flop D}
  data_11 {u_cfg.u_reply.data[11] D}
  data_16 {u_cfg.u_reply.data[16] D}
}

# SPARES
# The nearest free spare of each kind, flop first. A group's cells are named
# spare_REGION_NN_KIND, and a kind with two cells has them as KIND_0 and KIND_1.
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_[a-z]+_\d+_([a-z0-9]+?)(_\d)?$} [$inst getName] -> kind]} {
    dict lappend free $kind $inst
  }
}

proc take {kind x y} {
  upvar free free
  set best ""
  set distance 1e18
  foreach inst [dict get $free $kind] {
    set box [$inst getBBox]
    set here [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$here < $distance} {
      set distance $here
      set best $inst
    }
  }
  if {$best eq ""} {
    utl::error FLW 972 "no free spare $kind is left"
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  return [list $best [ord::dbu_to_microns $distance]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

set touched [dict create]
proc mark {net} {
  upvar #0 touched touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

# A pin leaves its net and joins another. dont_touch is lifted around the change on the
# spare and on the tie net that it leaves.
proc attach {iterm net} {
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  mark $net
  $inst setDoNotTouch $inst_held
}

set mapping {}
lassign [take flop {*}[center [register $block $flop_near]]] flop distance
lappend mapping [list saturation_seen flop [$flop getName] $flop_near $distance]
set cells [dict create flop $flop]
foreach {name kind near pins} $gates {
  lassign [take $kind {*}[center [register $block $near]]] cell distance
  dict set cells $name $cell
  lappend mapping [list $name $kind [$cell getName] $near $distance]
}

# NETS OF THE CHANGE
set outputs [dict create flop [[$flop findITerm QN] getNet]]
foreach {name kind near pins} $gates {
  set net [odb::dbNet_create $block eco_saturation_$name]
  attach [[dict get $cells $name] findITerm Y] $net
  dict set outputs $name $net
}
foreach {name kind near pins} $gates {
  foreach {pin input} $pins {
    if {[dict exists $outputs $input]} {
      set net [dict get $outputs $input]
    } else {
      set net [dict get $taps $input]
    }
    attach [[dict get $cells $name] findITerm $pin] $net
  }
}
foreach {name load} $loads {
  lassign $load target pin
  set inst [expr {$target eq "flop" ? $flop : [register $block $target]}]
  attach [$inst findITerm $pin] [dict get $outputs $name]
}

foreach entry $mapping {
  lassign $entry name kind cell near distance
  puts [format "eco: %-16s %-6s %-28s %6.1f um from %s" $name $kind $cell $distance $near]
}
dict for {name net} $taps {
  puts "eco: tap $name on net [$net getName]"
}

# ROUTE
# Only the nets whose pins changed lose their wires, and only they are routed again.
# Nothing is placed, sized or filled.
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args
check_antennas

puts "eco: nets with changed pins [dict size $touched]: [lsort [dict keys $touched]]"
puts "eco: spares used [expr {[llength $mapping]}]"
set used [open $::env(RESULTS_DIR)/spares_used.txt w]
foreach entry $mapping {
  puts $used [lindex $entry 2]
}
close $used
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: done"
