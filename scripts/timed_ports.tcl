#!/usr/bin/env tclsh
lassign $argv sdc timer_table corner side out
if {$out eq "" || $side ni {setup hold} || $corner ni {SS TT FF}} {
  puts stderr "usage: timed_ports.tcl SDC TIMER_TABLE SS|TT|FF setup|hold OUT.svh"
  exit 2
}

# The constraints are run with each command replaced by a recorder, so that a command this
# script does not know fails it instead of being skipped.

# PORTS OF THE BLOCK
set inputs {rst_n smp_valid smp_frame smp_data cfg_in_valid cfg_in_first cfg_in_data
            cfg_out_ready res_in_valid res_in_data res_out_ready strap_id scan_en scan_in}
set outputs {cfg_in_ready cfg_out_valid cfg_out_first cfg_out_data res_in_ready res_out_valid
             res_out_data scan_out}

# RECORDERS
set ::delays {}
proc get_ports {patterns} { return [list ports $patterns] }
proc get_clocks {names} { return [list clocks $names] }
proc all_outputs {} { return [list ports $::outputs] }
proc get_lib_cells {names} { return [list lib_cells $names] }
proc at_mean_arrival {clock} { return [list -clock $clock] }
proc record {kind words} {
  set side both
  set value ""
  set ports ""
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -max { set side max }
      -min { set side min }
      -clock { incr i }
      -reference_pin { incr i }
      default {
        if {[lindex $word 0] eq "ports"} {
          set ports [lindex $word 1]
        } elseif {[string is double -strict $word]} {
          set value $word
        } else {
          error "$kind: unknown word $word"
        }
      }
    }
  }
  if {$value eq "" || $ports eq ""} { error "$kind: no value or no ports in $words" }
  foreach pattern $ports {
    foreach s [expr {$side eq "both" ? {max min} : [list $side]}] {
      lappend ::delays [list $kind $pattern $s $value]
    }
  }
}
proc set_input_delay {args} { record input $args }
proc set_output_delay {args} { record output $args }
foreach command {create_clock set_clock_uncertainty set_driving_cell set_timing_derate
                 set_case_analysis set_load set_max_delay set_false_path} {
  proc $command {args} {}
}
set ::env(CLOCK_PERIOD_PS) 833
rename source tcl_source
proc source {file} {
  if {$file eq "/opt/signoff/sdc.tcl"} { return }
  error "source of $file"
}
if {[catch {tcl_source $sdc} message]} {
  puts stderr "timed ports FAILED: constraints line not understood: $message"
  exit 1
}

# The last setting of a port wins, as in the timer.
proc port_delay {kind port side} {
  set found ""
  foreach entry $::delays {
    lassign $entry k pattern s value
    if {$k eq $kind && $s eq $side && ([string match $pattern $port] || [string match $pattern ${port}\[0\]])} {
      set found $value
    }
  }
  if {$found eq ""} {
    puts stderr "timed ports FAILED: no $side $kind delay on $port"
    exit 1
  }
  return $found
}

# ARRIVAL OF THE CORNER
set table [open $timer_table]
set reference ""
set probes {}
foreach line [split [read $table] \n] {
  if {$line eq ""} continue
  switch -- [lindex $line 0] {
    reference { set reference [lrange $line 1 end] }
    register { lappend probes [lrange $line 1 end] }
    default {
      puts stderr "timed ports FAILED: unparsed line of $timer_table: $line"
      exit 1
    }
  }
}
close $table
if {$reference eq "" || [llength $probes] == 0} {
  puts stderr "timed ports FAILED: $timer_table holds no reference pin or no register"
  exit 1
}
proc field {late early} {
  switch -- $::corner {
    SS { return $late }
    TT { return [expr {($late + $early) / 2.0}] }
    FF { return $early }
  }
}
lassign $reference reference_pin late early
set arrival [field $late $early]

# HARNESS FIGURES
set f [open $out w]
puts $f "// Written by scripts/timed_ports.tcl from [file tail $sdc] and [file tail $timer_table]; do not edit."
puts $f "// Corner $corner, $side run. Times in ns."
puts $f "localparam string TIMED_CORNER = \"$corner\";"
puts $f "localparam bit TIMED_HOLD_RUN = [expr {$side eq "hold"}];"
puts $f [format "localparam real ARRIVAL = %.6f; // mean register clock arrival at %s" [expr {$arrival / 1000.0}] $reference_pin]
set window [expr {$side eq "setup" ? "max" : "min"}]
foreach port $inputs {
  set value [port_delay input $port $window]
  puts $f [format "localparam real IN_%s = %.6f; // %s input delay %s ps" [string toupper $port] [expr {$value / 1000.0}] $window $value]
}
foreach port $outputs {
  set value [port_delay output $port max]
  puts $f [format "localparam real OUT_%s = %.6f; // max output delay %s ps" [string toupper $port] [expr {$value / 1000.0}] $value]
}
puts $f "localparam int PROBES = [llength $probes];"
set i 0
foreach probe $probes {
  lassign $probe port pin late early
  set cell [string range $pin 0 end-4]
  puts $f [format "localparam real PROBE_%d_TIMER = %.6f; // %s" $i [expr {[field $late $early] / 1000.0}] $port]
  puts $f "`define TIMED_PROBE_$i u_net.\\$cell .CLK"
  puts $f "localparam string PROBE_${i}_NAME = \"$pin\";"
  incr i
}
close $f
puts "timed ports: $out ($corner, $side, arrival [format %.3f $arrival] ps, [llength $probes] probes)"
