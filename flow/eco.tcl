source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# PARASITICS OF THE ROUTED BLOCK
# Each corner reads the extracted parasitics, so that hold at the fast corner is timed
# with them too.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_start.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_start.spef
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

set start_setup [worst max slow]
set start_hold [worst min fast]
set start_setup_count [violations max slow $setup_margin]
set start_hold_count [violations min fast $hold_margin]
puts "eco: before, setup $start_setup ps at SS ($start_setup_count endpoints under $setup_margin ps), hold $start_hold ps at FF ($start_hold_count under $hold_margin ps)"

# START STATE
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# REPAIR
# Only when an endpoint is under its margin. Sizing, threshold swap and buffering come
# from the repairer, placed around the fixed cells and legalized.
if { $start_setup_count > 0 || $start_hold_count > 0 } {
  remove_fillers
  global_route -start_incremental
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

# Timing again on the routed result.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_end.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_end.spef
}
puts "eco: after, setup [worst max slow] ps at SS ([violations max slow 0] endpoints under 0 ps), hold [worst min fast] ps at FF ([violations min fast 0] under 0 ps)"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: done"
