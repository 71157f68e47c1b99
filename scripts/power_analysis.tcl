set platform $::env(PLATFORM_DIR)
set project [file dirname [file dirname [file normalize [info script]]]]
set database $::env(POWER_DATABASE)
set parasitics $::env(POWER_PARASITICS)
set activity_file $::env(POWER_ACTIVITY)
set table_file $::env(POWER_TABLE)

# LIBRARIES AT TT
# Power is read at the typical corner, as sign-off reads it.
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  dict for {group date} $dates {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$date.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# LAYOUT AND CONSTRAINTS
# CLOCK_PERIOD_PS sets the grade's period in the constraints.
read_db $database
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted ones on a routed layout. Before routing the wires are estimated from the
# placement or from the global routes.
if {$parasitics eq "placement" || $parasitics eq "global_routing"} {
  source $platform/setRC.tcl
  estimate_parasitics -$parasitics
} elseif {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  puts "power analysis FAILED: no parasitics at $parasitics"
  exit 1
}

# WORKLOAD ACTIVITY
# Toggle rate (per second) and duty of every pin from the simulated workload, given to the
# timer as transitions per clock period. Pins of a layout that the workload's netlist did not
# have are left to the timer, which propagates activity to them from the pins around them.
set period [expr {[get_property [get_clocks clk] period] * 1e-12}]
set activity [dict create]
set source_file [open $activity_file]
while {[gets $source_file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [string map {\\ {}} $name] [list [expr {$density * $period}] $duty]
  }
}
close $source_file
if {[dict size $activity] == 0} {
  puts "power analysis FAILED: no activity read from $activity_file"
  exit 1
}

set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
  incr pins
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] toggles duty
    set_power_activity -pins $pin -activity $toggles -duty $duty -clock clk
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] toggles duty
    set_power_activity -input_ports $port -activity $toggles -duty $duty -clock clk
  }
}
puts "power analysis: $annotated of $pins pins annotated from the workload"

# POWER BY INSTANCE
set instances [get_cells *]
report_power -instances $instances -digits 6 -format json > $table_file.json

# CLOCK SHARE OF REGISTERS AND CLOCK GATES
# With every other pin of a register or clock gate held still, what stays of its internal
# power is what its clock pin takes.
set clocked [get_cells -filter "ref_name =~ SDF* || ref_name =~ DFF* || ref_name =~ ICG*" *]
foreach pin [get_pins -of_objects $clocked] {
  if {[regexp {/CLK$} [get_full_name $pin]]} {
    continue
  }
  set_power_activity -pins $pin -activity 0 -duty 0 -clock clk
}
report_power -instances $clocked -digits 6 -format json > $table_file.clock.json
puts "power analysis: [llength $instances] instances, [llength $clocked] clocked, written to $table_file.json"
