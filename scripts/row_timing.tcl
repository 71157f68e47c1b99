set count $::env(ROW_INSTANCES)
set skew $::env(ROW_SKEW)
set views $::env(VIEWS_DIR)
set row_dir $::env(ROW_DIR)
set label [expr {[info exists ::env(ROW_LABEL)] ? $::env(ROW_LABEL) : "row$count"}]
set period [expr {[info exists ::env(ROW_PERIOD)] ? $::env(ROW_PERIOD) : 833}]
set share 350
file mkdir $row_dir

# Setup is timed at SS and hold at FF, one corner a session. A last step without a corner
# reads both tables, splits each path at the mean clock arrival and judges the row.
if {[info exists ::env(CORNER_NAME)]} {
  set corner $::env(CORNER_NAME)
  set delay [dict get {SS max FF min} $corner]
  set view [expr {[info exists ::env(ROW_LIB)] ? $::env(ROW_LIB) : "$views/guahayona_ce_$corner.lib"}]
  read_liberty $view

  # CHAIN PINS
  # Every east pin X_out_NAME meets the west pin X_in_NAME of the next instance. The one
  # that is an output sets the direction: data and valid run east, ready runs west.
  set cell [lindex [get_lib_cells */guahayona_ce] 0]
  set widths {}
  set directions {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [get_name $port]
    set width 1
    if {[$port is_bus] && [regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> high low]} {
      set width [expr {$high - $low + 1}]
    }
    dict set widths $name $width
    dict set directions $name [sta::liberty_port_direction $port]
  }
  $ports finish
  set links {}
  dict for {name width} $widths {
    if {![regexp {^(cfg|res)_out_(\w+)$} $name -> chain signal]} {
      continue
    }
    set partner ${chain}_in_$signal
    if {![dict exists $widths $partner] || [dict get $widths $partner] != $width} {
      puts "row timing FAILED: $name has no west twin $partner of the same width in $view"
      exit 1
    }
    set direction [expr {[dict get $directions $name] eq "output" ? "east" : "west"}]
    dict set links ${chain}_$signal [list $name $partner $width $direction]
  }

  # ROW NETLIST
  # Instance 0 is at the west end. Net SIGNAL_b joins instance b - 1 and instance b.
  set netlist $row_dir/${label}_$corner.v
  set file [open $netlist w]
  puts $file "module guahayona_ce_row (clk);"
  puts $file "  input clk;"
  for {set boundary 1} {$boundary < $count} {incr boundary} {
    dict for {signal link} $links {
      set width [lindex $link 2]
      puts $file "  wire [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]${signal}_$boundary;"
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    set connections [list ".clk(clk)"]
    dict for {signal link} $links {
      set chain [lindex [split $signal _] 0]
      set rest [join [lrange [split $signal _] 1 end] _]
      if {$index > 0} {
        lappend connections ".${chain}_in_$rest\(${signal}_$index\)"
      }
      if {$index < $count - 1} {
        lappend connections ".${chain}_out_$rest\(${signal}_[expr {$index + 1}]\)"
      }
    }
    puts $file "  guahayona_ce u$index ([join $connections {, }]);"
  }
  puts $file "endmodule"
  close $file
  read_verilog $netlist
  link_design guahayona_ce_row

  # CHIP CLOCK
  # One clock reaches every clk pin with the same edge. Every path of the row runs between
  # two instances, so the skew between them, either way, is added to the uncertainty.
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set_clock_uncertainty -setup [expr {30 + $skew}] [get_clocks clk]
  set_clock_uncertainty -hold [expr {10 + $skew}] [get_clocks clk]

  # The views hold the block's arcs without its on-chip variation, which is read with them.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay

  # CHAIN PATHS
  set table [open $row_dir/${label}_$corner.txt w]
  set found 0
  for {set boundary 1} {$boundary < $count} {incr boundary} {
    dict for {signal link} $links {
      lassign $link east_pin west_pin width direction
      if {$direction eq "east"} {
        set launch u[expr {$boundary - 1}]
        set capture u$boundary
        set from_pin $east_pin
        set to_pin $west_pin
      } else {
        set launch u$boundary
        set capture u[expr {$boundary - 1}]
        set from_pin $west_pin
        set to_pin $east_pin
      }
      for {set bit 0} {$bit < $width} {incr bit} {
        set suffix [expr {$width > 1 ? "\[$bit\]" : ""}]
        set ends [find_timing_paths -path_delay $delay -through [get_pins $launch/$from_pin$suffix] \
          -to [get_pins $capture/$to_pin$suffix]]
        if {![llength $ends]} {
          puts "row timing FAILED at $corner: no path from $launch/$from_pin$suffix to $capture/$to_pin$suffix"
          exit 1
        }
        set end [lindex $ends 0]

        # The clk pins see the edge at 0 ps, so the arrival is the launch view's clock-to-output.
        puts $table [list $boundary $direction $launch/$from_pin$suffix $capture/$to_pin$suffix \
          [format %.3f [sta::time_sta_ui [$end data_arrival_time]]] \
          [format %.3f [sta::time_sta_ui [$end margin]]] \
          [format %.3f [sta::time_sta_ui [$end slack]]]]
        incr found
      }
    }
  }
  close $table
  puts "row timing at $corner: $found chain paths of $count instances timed"
  exit 0
}

# MEAN CLOCK ARRIVAL
# Each path is split into its two sides at the mean clock arrival at the registers, which
# the port budgets count from: the launch side is the clock-to-output less it, and the
# receiving side is the setup time plus it. The arrival is taken at SS midway between the
# early and the late arrival of the register nearest the mean.
set source [open $::env(ROW_ARRIVAL)]
set measured [read $source]
close $source
set arrival [expr {([dict get $measured late] + [dict get $measured early]) / 2}]

proc read_table {path} {
  set rows {}
  set source [open $path]
  foreach line [split [string trim [read $source]] \n] {
    lassign $line boundary direction from to arrival margin slack
    dict set rows "$from $to" [list $boundary $direction $arrival $margin $slack]
  }
  close $source
  return $rows
}
set setup [read_table $row_dir/${label}_SS.txt]
set hold [read_table $row_dir/${label}_FF.txt]
if {[dict size $setup] != [dict size $hold] || ![dict size $setup]} {
  puts "row timing FAILED: [dict size $setup] paths timed at SS and [dict size $hold] at FF"
  exit 1
}

# PATHS AND CLASSES
set failures {}
set classes {}
set boundaries {}
dict for {key row} $setup {
  lassign $row boundary direction clock_to_output setup_time setup_slack
  if {![dict exists $hold $key]} {
    lappend failures "$key: timed at SS but not at FF"
    continue
  }
  set hold_slack [lindex [dict get $hold $key] 4]
  set launch_side [expr {$clock_to_output - $arrival}]
  set receive_side [expr {$setup_time + $arrival}]
  lassign $key from to
  if {$launch_side > $share} {
    lappend failures [format "%s: launch side %.1f ps over the %d ps share" $from $launch_side $share]
  }
  if {$receive_side > $share} {
    lappend failures [format "%s: receiving side %.1f ps over the %d ps share" $to $receive_side $share]
  }
  if {$setup_slack < 0} {
    lappend failures [format "%s to %s: setup slack %.1f ps at SS" $from $to $setup_slack]
  }
  if {$hold_slack < 0} {
    lappend failures [format "%s to %s: hold slack %.1f ps at FF" $from $to $hold_slack]
  }

  # A class is one chain signal across the abutment, all bits and boundaries together.
  set class "[regsub {\[\d+\]$} [lindex [split $from /] 1] {}] to [regsub {\[\d+\]$} [lindex [split $to /] 1] {}]"
  dict set classes $class direction $direction
  foreach {field value worst} [list launch $launch_side max receive $receive_side max \
      setup $setup_slack min hold $hold_slack min count 1 sum] {
    if {![dict exists $classes $class $field]} {
      dict set classes $class $field $value
    } elseif {$worst eq "sum"} {
      dict set classes $class $field [expr {[dict get $classes $class $field] + 1}]
    } else {
      dict set classes $class $field [tcl::mathfunc::$worst [dict get $classes $class $field] $value]
    }
  }
  foreach {field value} [list setup $setup_slack hold $hold_slack] {
    if {![dict exists $boundaries $boundary $field] || $value < [dict get $boundaries $boundary $field]} {
      dict set boundaries $boundary $field $value
    }
  }
}

# REPORT
set report [open $row_dir/$label.txt w]
foreach channel [list stdout $report] {
  puts $channel [format "row of %d instances, skew %.1f ps, mean clock arrival %.1f ps at SS" $count $skew $arrival]
  puts $channel [format "%-32s %-5s %5s %12s %12s %12s %12s" path way bits "launch side" "receive side" \
    "setup at SS" "hold at FF"]
  foreach class [lsort -command {apply {{a b} {
      global classes
      string compare [dict get $classes $a direction]$a [dict get $classes $b direction]$b
    }}} [dict keys $classes]] {
    set figures [dict get $classes $class]
    puts $channel [format "%-32s %-5s %5d %12.1f %12.1f %12.1f %12.1f" $class [dict get $figures direction] \
      [dict get $figures count] \
      [dict get $figures launch] [dict get $figures receive] [dict get $figures setup] [dict get $figures hold]]
  }
  dict for {boundary figures} $boundaries {
    puts $channel [format "boundary u%d to u%d: setup slack %.1f ps at SS, hold slack %.1f ps at FF" \
      [expr {$boundary - 1}] $boundary [dict get $figures setup] [dict get $figures hold]]
  }
}

# The skew adds to both uncertainties one for one, so the row tolerates the stated skew
# plus its worst slack.
set worst_setup [tcl::mathfunc::min {*}[lmap row [dict values $setup] {lindex $row 4}]]
set worst_hold [tcl::mathfunc::min {*}[lmap row [dict values $hold] {lindex $row 4}]]
set allowance [expr {$skew + min($worst_setup, $worst_hold)}]
foreach channel [list stdout $report] {
  puts $channel [format "skew allowance %.1f ps (setup at SS allows %.1f ps, hold at FF %.1f ps)" \
    $allowance [expr {$skew + $worst_setup}] [expr {$skew + $worst_hold}]]
}
foreach failure $failures {
  puts "FAIL $failure"
  puts $report "FAIL $failure"
}
if {[llength $failures]} {
  puts "row timing FAILED for $count instances: [llength $failures] failures in [dict size $setup] chain paths"
  close $report
  exit 1
}
puts "row timing passed for $count instances: [dict size $setup] chain paths"
close $report
