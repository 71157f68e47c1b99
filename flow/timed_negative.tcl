set corner $::env(CORNER_NAME)
set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)
set project [file dirname [file dirname [file normalize [info script]]]]
file mkdir $out

# LIBRARIES OF THE CORNER
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
  dict for {group date} $dates {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# ROUTED BLOCK
# CLOCK_PERIOD_PS, when set, gives the clock period to func.sdc.
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
set here [pwd]
cd $project
source $project/constraints/func.sdc
cd $here
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
source $::env(TIMER_HOOK)

# NO DERATES, NO UNCERTAINTY
# The negative runs are sized as the delay file sees the layout, which carries neither.
# Negative check limits stay as the library gives them, as the simulator applies them.
unset_timing_derate
set_clock_uncertainty 0 [get_clocks clk]
set period [get_property [get_clocks clk] period]

# ENDPOINT TABLES
# The worst path to every endpoint within 200 ps, in the layout of scripts/stage_paths.tcl
# (slack in ns), so that scripts/path_table.py gives the class of each.
foreach kind {max min} check {setup hold} {
  set table [open $out/endpoints_${check}.tsv w]
  set failing [open $out/failing_${check}.txt w]
  set count 0
  set failed 0
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 200] {
    set slack [expr {[$path slack] * 1e9}]
    set end [get_full_name [$path pin]]
    set start [get_full_name [[lindex [$path points] 0] pin]]
    puts $table [format "slack\t%s\t%s\t0\t%.6f\t%s\t%s" $kind $check $slack $end $start]
    incr count
    if {$slack < 0} {
      puts $failing [format "%.3f\t%s\t%s" [expr {$slack * 1000}] $end $start]
      incr failed
    }
  }
  close $table
  close $failing
  puts [format "timed negative %s at %.0f ps: %d %s endpoints within 200 ps, %d failing, no derates" \
    $corner $period $count $check $failed]
}

# HOLD PATH
# With HOLD_ENDPOINT set (a register's D pin), the worst hold path to it is written arc by
# arc, for scripts/cut_hold_path.py. A cut on an arc that other endpoints share reaches them
# too, so each cell arc also carries the worst hold slack of the other endpoints through its
# output pin.
proc early_clock_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times {}
  set paths [$vertex path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*clk ^*(clock prop)*" [$path tag]]} {
      lappend times [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return [tcl::mathfunc::min {*}$times]
}

proc other_slack {pin_name endpoint_name} {
  set worst ""
  foreach other [find_timing_paths -path_delay min -through [get_pins $pin_name] -group_path_count 50 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[get_full_name [$other pin]] eq $endpoint_name} {
      continue
    }
    set slack [expr {[$other slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

if {[info exists ::env(HOLD_ENDPOINT)]} {
  set endpoint [get_pins $::env(HOLD_ENDPOINT)]
  set end_name [get_full_name $endpoint]
  set path [lindex [find_timing_paths -path_delay min -to $endpoint -endpoint_path_count 1] 0]
  set points [expr {$path eq "" ? {} : [$path points]}]
  set start [expr {$path eq "" ? "" : [get_full_name [[lindex $points 0] pin]]}]
  set launch_clock [file dirname $start]/CLK
  if {$path eq "" || ![llength [get_pins -quiet $launch_clock]]} {
    puts "timed negative FAILED: no hold path from a register to $end_name"
    exit 1
  }
  report_checks -path_delay min -to $endpoint -format full_clock_expanded -fields {input_pins slew} \
    -digits 3 > $out/hold_path.txt

  set table [open $out/hold_path.tsv w]
  puts $table [format "slack\t%.3f" [expr {[$path slack] * 1e12}]]
  puts $table "startpoint\t$start"
  puts $table "endpoint\t$end_name"
  set delay [expr {[[lindex $points 0] arrival] * 1e12 - [early_clock_arrival $launch_clock]}]
  puts $table [format "cell\t%s\t%s\t%.3f\t%s" $launch_clock $start $delay [other_slack $start $end_name]]
  for {set i 1} {$i < [llength $points]} {incr i} {
    set from [get_full_name [[lindex $points $i-1] pin]]
    set to [get_full_name [[lindex $points $i] pin]]
    set delay [expr {([[lindex $points $i] arrival] - [[lindex $points $i-1] arrival]) * 1e12}]
    if {[file dirname $from] eq [file dirname $to]} {
      puts $table [format "cell\t%s\t%s\t%.3f\t%s" $from $to $delay [other_slack $to $end_name]]
    } else {
      puts $table [format "net\t%s\t%s\t%.3f\tnone" $from $to $delay]
    }
  }
  close $table
  puts [format "timed negative %s: hold path %s to %s, slack %.3f ps, no derates" \
    $corner $start $end_name [expr {[$path slack] * 1e12}]]
}
