set mode $::env(MODE_NAME)
set views $::env(VIEWS_DIR)
set arrival_dir $::env(ARRIVAL_DIR)
set corners {SS TT FF}
set project [file dirname [file dirname [file normalize [info script]]]]
set source_sdc $project/constraints/$mode.sdc
file mkdir $arrival_dir

# The sign-off constraints count every port budget from the mean clock arrival at the
# registers, through a reference pin that the sign-off helper picks at each corner. A
# session for each corner measures that pin's arrival, and the last step folds it into
# plain budgets against the clk port.
if {[info exists ::env(CORNER_NAME)]} {
  set corner $::env(CORNER_NAME)

  # LIBRARIES OF THE CORNER
  set platform $::env(PLATFORM_DIR)
  set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  suppress_msg 1212
  foreach vt {LVT RVT SLVT} {
    dict for {group date} $dates {
      read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib*] 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib

  # ROUTED BLOCK WITH THE SIGN-OFF CONSTRAINTS
  read_verilog $views/guahayona_ce.v
  link_design guahayona_ce
  read_spef $views/guahayona_ce_$corner.spef
  set ::clock_tree_built 1
  cd $project
  source $source_sdc
  set_propagated_clock [all_clocks]

  # REFERENCE PIN
  set words [at_mean_arrival clk]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    puts "views sdc FAILED at $corner: no reference pin, so the clock is not propagated"
    exit 1
  }
  set pin [lindex $words $at+1]
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach side {max min} {
    set times {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "*clk ^*(clock prop)*" [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
    if {![llength $times]} {
      puts "views sdc FAILED at $corner: no $side arrival of clk at [get_full_name $pin]"
      exit 1
    }
    dict set arrivals $side [tcl::mathfunc::$side {*}$times]
  }

  set table [open $arrival_dir/arrival_${mode}_$corner.txt w]
  puts $table [list pin [get_full_name $pin] late [dict get $arrivals max] early [dict get $arrivals min]]
  close $table
  puts [format "views sdc %s %s: reference pin %s, late %.3f ps, early %.3f ps" \
    $mode $corner [get_full_name $pin] [dict get $arrivals max] [dict get $arrivals min]]
  exit 0
}

# ARRIVALS OF ALL CORNERS
foreach corner $corners {
  set table [open $arrival_dir/arrival_${mode}_$corner.txt]
  dict set arrival $corner [read $table]
  close $table
}

# The timer adds the reference pin's late arrival to every -max budget and its early
# arrival to every -min budget, inputs and outputs alike. An output delay counts back
# from the capture edge, so there the arrival is taken off.
proc corner_values {direction side budget} {
  global corners arrival
  set values {}
  foreach corner $corners {
    set time [dict get $arrival $corner [dict get {max late min early} $side]]
    set folded [expr {$direction eq "input" ? $budget + $time : $budget - $time}]
    lappend values $corner [format %.3f $folded]
  }
  return "\[dict get {$values} \$::guahayona_ce_corner\]"
}

# HAND-OFF CONSTRAINTS
set file [open $source_sdc]
set lines [split [string trimright [read $file]] \n]
close $file
set output {}
set reference_variables {}
set dropped 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]

  # A blank line that dropped lines leave between a comment and the lines it is about goes too.
  if {$dropped && $line eq "" && [string match "#*" [lindex $output end]] \
      && ![string match "#*" [lindex $lines $index+1]]} {
    continue
  }
  set dropped 0
  if {[regexp {^\s*source\s} $line]} {
    if {![string match "*/opt/signoff/sdc.tcl*" $line]} {
      puts "views sdc FAILED: $source_sdc sources another file: $line"
      exit 1
    }
    set dropped 1
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    dict set reference_variables $variable $clock
    set dropped 1
    continue
  }
  if {[regexp {^(\s*)set\s+clock_period\s} $line -> indent]} {
    if {![info exists ::env(CLOCK_PERIOD_PS)]} {
      puts "views sdc FAILED: $source_sdc takes its period from CLOCK_PERIOD_PS, which is not set"
      exit 1
    }
    lappend output "${indent}set clock_period $::env(CLOCK_PERIOD_PS)"
    continue
  }
  if {[regexp {^(\s*)create_clock\s.*-name\s+(\w+)} $line -> indent clock]} {
    lappend output $line
    lappend output "${indent}# The budgets below hold the routed tree's arrival, so the clock must be propagated."
    lappend output "${indent}set_propagated_clock \[get_clocks $clock\]"
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
    puts "views sdc FAILED: a line of $source_sdc uses the sign-off helper in a way this script can't fold: $line"
    exit 1
  }
  if {[regexp {^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+(?:-(max|min)\s+)?(-?[\d.]+)\s+(.+)$} $line \
      -> indent direction variable side budget objects]} {
    if {![dict exists $reference_variables $variable]} {
      puts "views sdc FAILED: \$$variable is not set from at_mean_arrival: $line"
      exit 1
    }
    set clock [dict get $reference_variables $variable]
    set both [expr {$side eq "" ? {max min} : $side}]
    foreach side $both {
      lappend output "${indent}set_${direction}_delay -clock $clock -$side [corner_values $direction $side $budget] $objects"
    }
    continue
  }
  foreach variable [dict keys $reference_variables] {
    if {[string match "*\$$variable*" $line]} {
      puts "views sdc FAILED: a line of $source_sdc uses \$$variable in a way this script can't fold: $line"
      exit 1
    }
  }
  lappend output $line
}
if {![dict size $reference_variables]} {
  puts "views sdc FAILED: $source_sdc sets no port budget from at_mean_arrival"
  exit 1
}

set name [expr {[info exists ::env(HANDOFF_NAME)] ? $::env(HANDOFF_NAME) : "guahayona_ce_$mode"}]
set handoff $views/$name.sdc
set sdc [open $handoff.new w]
puts $sdc "# Generated by flow/views_sdc.tcl from constraints/$mode.sdc and the routed layout. Do not edit."
puts $sdc "# Set the Tcl variable guahayona_ce_corner to SS, TT or FF before reading this file."
puts $sdc ""
puts $sdc "# CORNER"
puts $sdc "# The port budgets count from the mean clock arrival at the block's registers, which differs"
puts $sdc "# by corner. Each number below holds the arrival of its corner, so it counts from the edge at"
puts $sdc "# the clk port. The arrival is that of the register nearest the mean, late for -max and early"
puts $sdc "# for -min, added to an input's budget and taken off an output's:"
foreach corner $corners {
  puts $sdc [format "#   %s %8.3f ps late, %8.3f ps early, at %s" $corner \
    [dict get $arrival $corner late] [dict get $arrival $corner early] [dict get $arrival $corner pin]]
}
puts $sdc "if {!\[info exists ::guahayona_ce_corner\] || \$::guahayona_ce_corner ni {$corners}} {"
puts $sdc "  error \"$name.sdc: set guahayona_ce_corner to SS, TT or FF before reading this file\""
puts $sdc "}"
puts $sdc ""
puts $sdc [join $output \n]
close $sdc
file rename -force $handoff.new $handoff
puts "views sdc $mode: wrote $handoff"
