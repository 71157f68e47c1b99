set corner $::env(CORNER_NAME)
set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)
set project [file dirname [file dirname [file normalize [info script]]]]
file mkdir $out

# LIBRARIES OF THE CORNER
# The SRAM has a typical view only, which stands in at every corner.
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
  dict for {group date} $dates {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# ROUTED BLOCK
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
set here [pwd]
cd $project
source $project/constraints/func.sdc
cd $here
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
source $::env(TIMER_HOOK)

# The reference pin from which the constraints count every port budget.
set words [at_mean_arrival clk]
set at [lsearch -exact $words -reference_pin]
if {$at < 0} {
  puts "timed sdf FAILED at $corner: no reference pin"
  exit 1
}
set reference [get_full_name [lindex $words $at+1]]

# The scan runs switch scan_en, so its arcs are timed as in shift mode.
unset_case_analysis [get_ports scan_en]

# NO DERATES, NO UNCERTAINTY
# The delay file carries neither, so every figure that the timed runs compare with is
# taken without them.
unset_timing_derate
set_clock_uncertainty 0 [get_clocks clk]

# Rise arrival of clk at a clock pin, with no derate (late and early then agree).
proc clock_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times {}
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "*clk ^*(clock prop)*" [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    puts "timed sdf FAILED: no arrival of clk at $pin_name"
    exit 1
  }
  return [list [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times]]
}

set table [open $out/timer_$corner.txt w]
lassign [clock_arrival $reference] late early
puts $table [list reference $reference $late $early]
puts [format "timed sdf %s: reference pin %s, arrival %.3f ps (late) %.3f ps (early), no derates" \
  $corner $reference $late $early]

# One register of each port group, clocked without a clock gate so that it sees every
# edge: the first register that the port reaches, or that drives it.
proc ungated {clk_pin} {
  set pin [get_pins $clk_pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return 1
    }
    set cell [get_cells -of_objects $driver]
    if {[string match "ICG*" [get_property $cell ref_name]]} {
      return 0
    }
    set inputs {}
    foreach other [get_pins -of_objects $cell] {
      if {[get_property $other direction] eq "input"} {
        lappend inputs $other
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set pin [lindex $inputs 0]
  }
  return 0
}

proc port_register {ports direction} {
  foreach port $ports {
    if {$direction eq "in"} {
      set pins [get_fanout -from [get_ports $port] -endpoints_only]
    } else {
      set pins [get_fanin -to [get_ports $port] -startpoints_only]
    }
    set names {}
    foreach pin $pins {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] && [llength [get_pins -quiet "[get_full_name $cell]/CLK"]]} {
        lappend names "[get_full_name $cell]/CLK"
      }
    }
    foreach name [lsort -unique $names] {
      if {[ungated $name]} {
        return [list $port $name]
      }
    }
  }
  puts "timed sdf FAILED: no register without a clock gate at $ports"
  exit 1
}

set scan_outputs [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {string cat "scan_out\[$bit\]"}]
foreach {ports direction} [list {cfg_in_data[0]} in {res_in_data[0]} in {smp_data[0]} in rst_n in {scan_in[0]} in \
                              {cfg_out_data[0]} out {res_out_data[0]} out $scan_outputs out] {
  lassign [port_register $ports $direction] port clk_pin
  lassign [clock_arrival $clk_pin] late early
  puts $table [list register $port $clk_pin $late $early]
  puts [format "timed sdf %s: %s register %s, arrival %.3f ps (late) %.3f ps (early)" $corner $port $clk_pin $late $early]
}
close $table

# DELAY FILE
# The open timer writes minimum and maximum and leaves the typical field empty unless it
# is asked, so every field is written: the timed runs read the maximum at SS, the typical
# at TT and the minimum at FF.
set ::env(SDF_FILE) $out/guahayona_ce_$corner.sdf
source $::env(SDF_HOOK)
puts "timed sdf $corner: wrote $out/guahayona_ce_$corner.sdf"
