set corner $::env(CORNER_NAME)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set side $::env(VIEW_SIDE)
set views $::env(VIEWS_DIR)
set table_dir $::env(VIEW_TABLES)
set project [file dirname [file dirname [file normalize [info script]]]]
set tolerance [expr {[info exists ::env(VIEW_TOLERANCE)] ? $::env(VIEW_TOLERANCE) : 5.0}]

# The functional tables and views keep the names of earlier releases.
set table_name [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set label [expr {[info exists ::env(VIEW_LABEL)] ? $::env(VIEW_LABEL) : $table_name}]
set netlist $views/guahayona_ce.v
file mkdir $table_dir

# FLAT BLOCK OR VIEW
# The flat side is the routed netlist with its parasitics. The view side is the timing
# view under a one-cell top with the same ports, read against the same constraints.
if {$side eq "flat"} {
  set platform $::env(PLATFORM_DIR)
  set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  foreach vt {LVT RVT SLVT} {
    dict for {group date} $dates {
      read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib*] 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_verilog $netlist
  link_design guahayona_ce
} else {
  set view [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$views/guahayona_ce_$table_name.lib"}]
  read_liberty $view

  set source [open $netlist]
  set declarations [regexp -all -inline -line {^\s*(?:input|output)\s*(?:\[\d+:\d+\])?\s*\w+;} [read $source]]
  close $source
  set names [lmap line $declarations {regsub {^.*\s(\w+);$} [string trim $line] {\1}}]
  set wrapper $table_dir/view_top_$label.v
  set top [open $wrapper w]
  puts $top "module guahayona_ce_view ([join $names {, }]);"
  foreach line $declarations {
    puts $top "  [string trim $line]"
  }
  puts $top "  guahayona_ce u_block ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
  puts $top "endmodule"
  close $top
  read_verilog $wrapper
  link_design guahayona_ce_view
}

set ::clock_tree_built 1
read_sdc $project/constraints/views.sdc
set_propagated_clock [all_clocks]
if {$side eq "flat"} {
  read_spef $views/guahayona_ce_$corner.spef
}

# PORT FIGURES
# Outputs give their arrival, inputs the time by which data must arrive for setup (max)
# and after which it may change for hold (min). Both are counted from the clock edge at
# the clk port, so the reference pin of the port budgets drops out.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set figures [dict create]
set untimed {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  set direction [get_property $port direction]
  set count [dict size $figures]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach delay {max min} {
    foreach edge {rise fall} {
      set arrivals {}
      set paths [$vertex path_iterator $edge $delay]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![string match "*(clock*" [$path tag]]} {
          lappend arrivals [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
      if {![llength $arrivals]} {
        continue
      }
      set arrival [tcl::mathfunc::$delay {*}$arrivals]
      if {$direction eq "output"} {
        dict set figures "$name arrival $delay $edge" $arrival
        continue
      }
      set slack [get_property $port slack_${delay}_$edge]
      if {abs($slack) > 1e9} {
        continue
      }
      if {$delay eq "max"} {
        dict set figures "$name required $delay $edge" [expr {$arrival + $slack}]
      } else {
        dict set figures "$name required $delay $edge" [expr {$arrival - $slack}]
      }
    }
  }
  if {[dict size $figures] == $count} {
    lappend untimed $name
  }
}

# CLOCK LATENCY
# The view holds the tree's latency without derates, and the timer reports it as it
# stands. Latency is therefore compared with the derates off on both sides.
unset_timing_derate
with_output_to_variable report {report_clock_latency -include_internal_latency}
foreach {heading edge} {{rise -> rise} rise {fall -> fall} fall} {
  set section [string range $report [string first $heading $report] end]
  if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $section -> early late]} {
    puts "views check FAILED for $mode at $corner: no $edge clock latency in the $side report"
    exit 1
  }
  dict set figures "clk latency min $edge" $early
  dict set figures "clk latency max $edge" $late
}

if {$side eq "flat"} {
  set table [open $table_dir/flat_$table_name.txt w]
} else {
  set table [open $table_dir/view_$label.txt w]
}
dict for {key value} $figures {
  puts $table [format "%s %.3f" $key $value]
}
close $table
puts "$side side for $mode at $corner: [dict size $figures] figures"
if {$side eq "flat"} {
  exit 0
}

# COMPARISON
# A line of the flat table that does not read as a figure counts as a failure.
set over 0
set flat [dict create]
set source [open $table_dir/flat_$table_name.txt]
foreach line [split [string trim [read $source]] \n] {
  if {![regexp {^(\S+ (?:arrival|required|latency) (?:max|min) (?:rise|fall)) (-?\d+\.\d+)$} $line -> key value]} {
    puts "FAIL unparsed line in flat_$table_name.txt: '$line'"
    incr over
    continue
  }
  dict set flat $key $value
}
close $source
if {![dict size $flat]} {
  puts "FAIL no figure in flat_$table_name.txt"
  incr over
}

set worst 0.0
set worst_key ""
set worst_by_kind [dict create arrival 0.0 required 0.0 latency 0.0]
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $figures]]] {
  if {![dict exists $figures $key]} {
    puts [format "FAIL %s: timed flat (%.2f ps) but not in the view" $key [dict get $flat $key]]
    incr over
    continue
  }
  if {![dict exists $flat $key]} {
    puts [format "FAIL %s: timed in the view (%.2f ps) but not flat" $key [dict get $figures $key]]
    incr over
    continue
  }
  set difference [expr {[dict get $figures $key] - [dict get $flat $key]}]
  set kind [lindex $key 1]
  if {abs($difference) > [dict get $worst_by_kind $kind]} {
    dict set worst_by_kind $kind [expr {abs($difference)}]
  }
  if {abs($difference) >= abs($worst)} {
    set worst $difference
    set worst_key $key
  }
  if {abs($difference) > $tolerance} {
    puts [format "FAIL %s: view %.2f ps, flat %.2f ps, %+.2f ps over the %.1f ps tolerance" \
      $key [dict get $figures $key] [dict get $flat $key] $difference $tolerance]
    incr over
  }
}

# REPORT
# A comparison with no arrival or no required time has checked nothing.
foreach kind {arrival required} {
  if {![llength [dict filter $flat key "* $kind *"]]} {
    puts "FAIL no $kind figure in the flat table"
    incr over
  }
}

# Chip integration times its scan shift through these ports, so each must carry every
# figure of its direction in flat shift timing.
if {$mode eq "shift"} {
  foreach port [get_ports {scan_en scan_in* scan_out*}] {
    set port_name [get_full_name $port]
    set kind [expr {[get_property $port direction] eq "output" ? "arrival" : "required"}]
    foreach delay {max min} {
      foreach edge {rise fall} {
        if {![dict exists $flat "$port_name $kind $delay $edge"]} {
          puts "FAIL $port_name has no $kind $delay $edge in flat shift timing"
          incr over
        }
      }
    }
  }
}
puts "untimed ports for $mode at $corner: [expr {[llength $untimed] ? [join $untimed {, }] : {none}}]"
dict for {kind value} $worst_by_kind {
  puts [format "worst %-8s difference for %s at %s %6.2f ps" $kind $mode $corner $value]
}
puts [format "worst difference for %s at %s %+.2f ps (%s), %d figures compared" \
  $mode $corner $worst $worst_key [dict size $flat]]
if {$over} {
  puts "views check FAILED for $mode at $corner: $over FAIL, [dict size $flat] figures, tolerance $tolerance ps"
  exit 1
}
puts "views check passed for $mode at $corner"
