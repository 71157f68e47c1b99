source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_TIMING_HOOK)

set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# PARASITICS
# Both corners read one extraction of a DEF of the database, by OpenROAD's extractor with
# the platform's via resistances, which is how sign-off extracts. The router's own
# extraction gave 8% more wire capacitance and no via resistance, and put classes up to
# 9 ps worse than sign-off at SS.
proc read_parasitics {stem} {
  set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/$stem.def
  set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/$stem.spef
  write_def $::env(EXTRACT_DEF)
  exec openroad -no_splash -no_init -threads $::env(NUM_CORES) -exit $::env(PROJECT_DIR)/flow/eco_parasitics.tcl \
    > $::env(LOG_DIR)/${stem}_extract.log 2>@1
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(EXTRACT_SPEF)
  }
}

# Every endpoint's worst path at SS (setup) and FF (hold), written as sign-off writes its
# own tables (slack in ns), one table a corner.
proc write_tables {name} {
  foreach corner {slow fast} label {SS FF} kind {max min} {
    set table [open $::env(REPORTS_DIR)/5_4_eco_${name}_$label.tsv w]
    foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 10000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [$path pin]
      puts $table [join [list slack $kind [$path check_role] [$pin is_top_level_port] \
        [format %.6f [expr {[$path slack] * 1e9}]] [get_full_name $pin] \
        [get_full_name [get_property $path startpoint]]] \t]
    }
    close $table
  }
}

proc worst {kind corner} {
  set worst inf
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1] {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  return [format %.1f $worst]
}

proc violations {kind corner margin} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin]
  return [llength $paths]
}

# CONSTRAINTS
# Sign-off's constraints are read again over the extracted layout with the tree built, so
# that every port budget counts from the registers' mean clock arrival at each corner, as in
# sign-off. Without a period they take the layout's own. The flow's chain budget
# (constraints/chain_share.sdc) can be added on top.
set chain_budget $::env(PROJECT_DIR)/constraints/chain_share.sdc
proc constrain {{period ""} {budget ""}} {
  set ::clock_tree_built 1
  if { $period eq "" } {
    unset -nocomplain ::env(CLOCK_PERIOD_PS)
  } else {
    set ::env(CLOCK_PERIOD_PS) $period
  }
  uplevel #0 [list source $::env(BLOCK_SDC)]
  if { $budget ne "" } {
    uplevel #0 [list source $budget]
  }
  set_propagated_clock [all_clocks]
}

proc time_grades {when} {
  foreach {grade period} $::env(ECO_GRADES) {
    constrain $period
    write_tables ${when}_$grade
    puts "eco: $when, $grade at $period ps under sign-off's constraints, setup [worst max slow] ps at SS,\
      hold [worst min fast] ps at FF"
  }
}

read_parasitics 5_4_eco_start
time_grades start

# The chain budget holds our side of every chain path to its 350 ps, and repair follows it
# only where a path is over (slack under 0). The block's own measure of our side already lies
# about 16 ps above row timing's (the port's driver model and the reference register's late
# arrival), so the setup margin is not added to it.
constrain "" $chain_budget
write_tables start_share
set start_share [worst max slow]
set start_share_count [violations max slow 0]

constrain
set start_setup [worst max slow]
set start_hold [worst min fast]
set start_setup_count [violations max slow $setup_margin]
set start_hold_count [violations min fast $hold_margin]
puts "eco: before, setup $start_setup ps at SS ($start_setup_count endpoints under $setup_margin ps), hold $start_hold ps at FF ($start_hold_count under $hold_margin ps); chain budget $start_share ps ($start_share_count under 0 ps)"

# START STATE
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# REPAIR
# Only when an endpoint is under its margin or a chain path over its budget. Sizing, threshold swap and buffering come
# from the repairer, placed around the fixed cells and legalized.
if { $start_setup_count > 0 || $start_hold_count > 0 || $start_share_count > 0 } {
  remove_fillers
  global_route -start_incremental
  if { $start_share_count > 0 } {
    constrain "" $chain_budget
    repair_timing -setup -setup_margin 0 -skip_pin_swap -verbose
    constrain
  }
  if { $start_setup_count > 0 } {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -verbose
  }
  if { $start_hold_count > 0 } {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }
  detailed_placement
  check_placement -verbose

  # ROUTE
  # The nets of every cell that is new, resized or moved lose their wires and are routed again.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if { [dict exists $start_cells $name] && [dict get $start_cells $name] == $now } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  if { [env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER] } {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
  }
  if { [env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER] } {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
  }
  detailed_route {*}$route_args
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_antennas
} else {
  set touched [dict create]
}

# WHAT CHANGED
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    continue
  }
  if { ![dict exists $start_cells $name] } {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if { $master != [[$inst getMaster] getName] } {
    incr resized
  }
  if { [list $x $y $orient] != [list {*}[$inst getLocation] [$inst getOrient]] } {
    incr moved
  }
}
set removed 0
dict for {name cell} $start_cells {
  if { [$block findInst $name] == "NULL" && ![string match "FILLER*" $name] && ![string match "*TAPCELL*" $name] } {
    incr removed
  }
}
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved; nets routed again [dict size $touched]"

# Timing again on what the stage writes. Untouched, it keeps its parasitics.
if { [dict size $touched] > 0 } {
  read_parasitics 5_4_eco_end
}
time_grades end
constrain "" $chain_budget
write_tables end_share
set end_share [worst max slow]
set end_share_count [violations max slow 0]
constrain
puts "eco: after, setup [worst max slow] ps at SS ([violations max slow 0] endpoints under 0 ps), hold [worst min fast] ps at FF ([violations min fast 0] under 0 ps); chain budget $end_share ps ($end_share_count under 0 ps)"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: done"
