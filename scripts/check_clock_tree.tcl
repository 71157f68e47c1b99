set corner $::env(CORNER_NAME)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set project [file dirname [file dirname [file normalize [info script]]]]
set database [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : "$results/6_final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$results/6_final.spef"}]

# LIMITS
# Insertion and skew are the specification's. The port window is the plan's, tighter than
# sign-off's 5% of the period.
set max_insertion [expr {[info exists ::env(CLOCK_MAX_INSERTION)] ? $::env(CLOCK_MAX_INSERTION) : 350.0}]
set max_skew [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 80.0}]
set port_window [expr {[info exists ::env(CLOCK_PORT_WINDOW)] ? $::env(CLOCK_PORT_WINDOW) : 30.0}]

# LIBRARIES OF THE CORNER
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
  dict for {group date} $dates {
    set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
    read_liberty [lindex [glob $platform/lib/NLDM/$name*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# LAYOUT, CONSTRAINTS AND PARASITICS
read_db $database
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
# Before routing, CLOCK_SPEF=placement takes the wires from the placement estimate.
if {$spef eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} elseif {[file exists $spef]} {
  read_spef $spef
} else {
  puts "clock tree check FAILED: no parasitics at $spef"
  exit 1
}

# ARRIVALS
# Each pin's arrival is taken midway between its early and late rising edge, derates on,
# as sign-off takes it. Insertion is the late edge.
set block [ord::get_db_block]
set flops {}
set srams {}
set late {}
set middle {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
  set name [get_full_name $pin]
  set early_edge [get_property $pin arrival_min_rise]
  set late_edge [get_property $pin arrival_max_rise]
  dict set late $name $late_edge
  dict set middle $name [expr {($early_edge + $late_edge) / 2}]
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend srams $name
  } else {
    lappend flops $name
  }
}
set mean [expr {[tcl::mathop::+ {*}[lmap name $flops {dict get $middle $name}]] / [llength $flops]}]

# PORT REGISTERS
# Registers that capture from an input port or launch toward an output port. The clock,
# the scan enable (held in this mode) and the straps (bounded by a delay) are left out.
set inputs [get_ports -quiet {rst_n smp_* cfg_in_valid cfg_in_first cfg_in_data* cfg_out_ready res_in_valid res_in_data* res_out_ready scan_in*}]
set port_pins {}
foreach data_pin [get_fanout -from $inputs -flat -endpoints_only] {
  foreach pin [get_pins -of_objects [get_cells -of_objects $data_pin]] {
    if {[get_property $pin is_register_clock]} {
      dict set port_pins [get_full_name $pin] 1
    }
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {[get_property $pin is_register_clock]} {
    dict set port_pins [get_full_name $pin] 1
  }
}

# REPORT
set failed 0
proc judge {label value limit detail {unit ps}} {
  upvar failed failed
  set verdict ok
  if {$value > $limit} {
    set verdict over
    set failed 1
  }
  puts [format "%-10s %8.1f %-3s limit %6.1f  %-4s %s" $label $value $unit $limit $verdict $detail]
}

puts "corner $corner, [llength $flops] flop and [llength $srams] SRAM clock pins, mean arrival [format %.1f $mean] ps"
set worst_name ""
set worst 0
dict for {name time} $late {
  if {$time > $worst} {
    set worst $time
    set worst_name $name
  }
}
judge insertion $worst $max_insertion $worst_name

set times [dict values $middle]
set earliest [tcl::mathfunc::min {*}$times]
set latest [tcl::mathfunc::max {*}$times]
judge skew [expr {$latest - $earliest}] $max_skew "from [format %.1f $earliest] to [format %.1f $latest] ps, SRAMs included"
set sram_times [lmap name $srams {dict get $middle $name}]
puts [format "srams      %8.1f to %.1f ps" [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]

set worst_name ""
set worst 0
set over 0
set distances {}
foreach name [dict keys $port_pins] {
  set distance [expr {abs([dict get $middle $name] - $mean)}]
  lappend distances $distance
  if {$distance > $port_window} {
    incr over
  }
  if {$distance >= $worst} {
    set worst $distance
    set worst_name $name
  }
}
judge port $worst $port_window "$worst_name; $over of [dict size $port_pins] port registers over"

# SAMPLE INPUT REGISTERS
# Their late arrival sets the hold delay that the sample bus needs, and each picosecond more
# at FF costs about two of sample setup at SS. CLOCK_SAMPLE_REFERENCE holds the mean of an
# earlier layout at this corner, which this one must keep within CLOCK_SAMPLE_WINDOW.
set sample_times [lmap name [dict keys $late] {
  expr {[string match {u_core.u_sample_in.in_data*} $name] ? [dict get $late $name] : [continue]}
}]
if {[llength $sample_times] == 0} {
  puts "clock tree check FAILED at $corner: no sample input register found"
  exit 1
}
set sample_mean [expr {[tcl::mathop::+ {*}$sample_times] / [llength $sample_times]}]
set sample_detail [format "%d registers, %.1f to %.1f ps" [llength $sample_times] \
  [tcl::mathfunc::min {*}$sample_times] [tcl::mathfunc::max {*}$sample_times]]
if {[info exists ::env(CLOCK_SAMPLE_REFERENCE)] && $::env(CLOCK_SAMPLE_REFERENCE) ne ""} {
  set sample_window [expr {[info exists ::env(CLOCK_SAMPLE_WINDOW)] ? $::env(CLOCK_SAMPLE_WINDOW) : 5.0}]
  set moved [expr {$sample_mean - $::env(CLOCK_SAMPLE_REFERENCE)}]
  judge "samples" [expr {abs($moved)}] $sample_window \
    [format "mean %.1f ps against %.1f ps before, %s" $sample_mean $::env(CLOCK_SAMPLE_REFERENCE) $sample_detail]
} else {
  puts [format "samples    %8.1f ps  mean late arrival, %s" $sample_mean $sample_detail]
}

# TREE THRESHOLD
# The tree's buffers stay SLVT, because a slower tree raises the insertion at the sample
# input registers.
set tree_buffers 0
set slow_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(clkbuf_|clk_trunk_|sram_clock_)} [$inst getName]]} {
    incr tree_buffers
    if {![string match *_SL [[$inst getMaster] getName]]} {
      lappend slow_buffers [$inst getName]
    }
  }
}
if {$tree_buffers == 0} {
  puts "clock tree check FAILED at $corner: no clock tree buffer found"
  exit 1
}
judge "tree vt" [llength $slow_buffers] 0 "of $tree_buffers tree buffers are not SLVT [lrange $slow_buffers 0 2]" cells

if {[info exists ::env(CLOCK_REPORT)]} {
  set report [open $::env(CLOCK_REPORT) w]
  dict for {name time} $middle {
    puts $report [format "%s %.2f %.2f %d" $name $time [dict get $late $name] [dict exists $port_pins $name]]
  }
  close $report
}

if {$failed} {
  puts "clock tree check FAILED at $corner"
  exit 1
}
puts "clock tree check passed at $corner"
