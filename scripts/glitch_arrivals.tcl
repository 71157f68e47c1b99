set platform $::env(PLATFORM_DIR)
set project [file dirname [file dirname [file normalize [info script]]]]
set table_file $::env(ARRIVAL_TABLE)

# LIBRARIES AT TT
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  dict for {group date} $dates {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$date.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# LAYOUT, CONSTRAINTS AND PARASITICS
read_db $::env(ARRIVAL_DATABASE)
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]
if {![file exists $::env(ARRIVAL_PARASITICS)]} {
  puts "glitch arrivals FAILED: no parasitics at $::env(ARRIVAL_PARASITICS)"
  exit 1
}
read_spef $::env(ARRIVAL_PARASITICS)

# The delay files hold no derate, so the arrivals are read without one, as the timed run
# sees them.
unset_timing_derate

# ARRIVALS
# Earliest and latest arrival of each pin after the clock port's edge, in ps, rise and fall.
set out [open $table_file.new w]
puts $out "arrivals: ps after the rising edge at clk, columns pin, late rise, late fall, early rise, early fall"
set count 0
foreach pin [get_pins -hierarchical *] {
  set values {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set value [get_property $pin $property]
    # A pin that no path reaches in one sense (a tie cell's input) reads as infinite.
    if {$value eq "" || [string match -nocase *inf* $value]} {
      lappend values none
    } else {
      lappend values [format %.1f $value]
    }
  }
  puts $out "[string map {\\ {} / .} [get_full_name $pin]] [join $values]"
  incr count
}
puts $out "arrivals: $count pins"
close $out
file rename -force $table_file.new $table_file
puts "glitch arrivals: $count pins written to $table_file"
