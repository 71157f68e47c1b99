set mode $::env(MODE_NAME)
set corner $::env(CORNER_NAME)
set side $::env(CHECK_SIDE)
set views $::env(VIEWS_DIR)
set table_dir $::env(CHECK_TABLES)
set label [expr {[info exists ::env(CHECK_LABEL)] ? $::env(CHECK_LABEL) : "${mode}_$corner"}]
set tolerance 1.0
set project [file dirname [file dirname [file normalize [info script]]]]
file mkdir $table_dir

# LIBRARIES, NETLIST AND PARASITICS
set platform $::env(PLATFORM_DIR)
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  dict for {group date} $dates {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_verilog $views/guahayona_ce.v
link_design guahayona_ce
read_spef $views/guahayona_ce_$corner.spef

# CONSTRAINTS
# The reference side reads the sign-off constraints as sign-off does, with the clock
# propagated after them. The hand-off side reads the hand-off file alone.
set failures {}
if {$side eq "reference"} {
  set ::clock_tree_built 1
  cd $project
  source constraints/$mode.sdc
  set_propagated_clock [all_clocks]
} else {
  set handoff [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$views/guahayona_ce_$mode.sdc"}]
  set ::guahayona_ce_corner $corner
  sta::redirect_string_begin
  set read_error [catch {read_sdc $handoff} message]
  set text [sta::redirect_string_end]
  if {$read_error} {
    lappend failures "the hand-off constraints stop: $message"
  }
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      lappend failures "reading the hand-off constraints: $line"
    }
  }

  # A port without a budget, an endpoint without a check or a register without a clock
  # shows here.
  sta::redirect_string_begin
  check_setup -verbose
  set text [string trim [sta::redirect_string_end]]
  if {$text ne ""} {
    foreach line [split $text \n] {
      lappend failures "check_setup: [string trim $line]"
    }
  }
}

# SLACKS
# The worst setup and hold slack, and the worst of each port's paths, rise and fall.
set figures [dict create]
dict set figures "worst setup" [sta::time_sta_ui [sta::worst_slack_cmd max]]
dict set figures "worst hold" [sta::time_sta_ui [sta::worst_slack_cmd min]]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  foreach {delay check} {max setup min hold} {
    foreach edge {rise fall} {
      dict set figures "$name $check $edge" [get_property $port slack_${delay}_$edge]
    }
  }
}
foreach check {setup hold} {
  if {abs([dict get $figures "worst $check"]) > 1e6} {
    lappend failures "no $check check was timed"
  }
}

set table [open $table_dir/${side}_$label.txt w]
dict for {key value} $figures {
  puts $table [list $key [format %.3f $value]]
}
close $table
puts "$side side of $mode at $corner: [dict size $figures] figures"
if {$side eq "reference"} {
  exit 0
}

# COMPARISON
set reference [dict create]
set reference_label [expr {[info exists ::env(REFERENCE_LABEL)] ? $::env(REFERENCE_LABEL) : "${mode}_$corner"}]
set source [open $table_dir/reference_$reference_label.txt]
foreach line [split [string trim [read $source]] \n] {
  dict set reference {*}$line
}
close $source

set over 0
foreach key [dict keys $reference] {
  set expected [dict get $reference $key]
  if {![dict exists $figures $key]} {
    lappend failures "$key: $expected ps with the sign-off constraints, missing with the hand-off ones"
    continue
  }
  set found [format %.3f [dict get $figures $key]]
  if {$expected eq $found} {
    continue
  }
  if {![string is double $expected] || ![string is double $found] || abs($found - $expected) > 1e6 \
      || abs($found - $expected) > $tolerance} {
    lappend failures "$key: $found ps with the hand-off constraints, $expected ps with the sign-off ones"
    incr over
  }
}

# REPORT
foreach failure $failures {
  puts "FAIL $failure"
}
foreach check {setup hold} {
  set expected [dict get $reference "worst $check"]
  set found [dict get $figures "worst $check"]
  puts [format "worst %s slack of %s at %s: hand-off %.3f ps, sign-off constraints %.3f ps, difference %+.3f ps" \
    $check $mode $corner $found $expected [expr {$found - $expected}]]
}
if {[llength $failures]} {
  puts "hand-off sdc check FAILED for $mode at $corner: [llength $failures] failures, $over of [dict size $reference] slacks off by more than $tolerance ps"
  exit 1
}
puts "hand-off sdc check passed for $mode at $corner: [dict size $reference] slacks within $tolerance ps"
