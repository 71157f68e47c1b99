set block [ord::get_db_block]

# SRAM CLOCKS
# Each SRAM gets a buffer of its own, a twin of the nearest leaf buffer of the register
# tree. Only buffers on the free-running part of the tree qualify: a leaf below a clock
# gate would stop the SRAM's clock whenever that gate is off.
# The twin is driven from the net that feeds the leaf's own driver, so the SRAM is clocked
# one buffer ahead of the registers beside it. Every SRAM input needs 50 ps of hold, and
# its write and address paths have over 200 ps of setup slack at SS.
proc behind_clock_gate {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [sta::find_liberty_cell [[[$driver getInst] getMaster] getName]]
    if {[string match ICG* [$cell name]]} {
      return 1
    }
    if {![$cell is_buffer] && ![$cell is_inverter]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaf_buffers {}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [[sta::find_liberty_cell [$master getName]] is_buffer]} {
      dict set leaf_buffers [$iterm getInst] 1
    }
  }
}
set leaf_buffers [lmap buffer [dict keys $leaf_buffers] {
  expr {[behind_clock_gate [[$buffer findITerm A] getNet]] ? [continue] : $buffer}
}]
utl::info FLW 929 "[llength $leaf_buffers] leaf buffers of the free-running tree can feed an SRAM"

set index 0
foreach sram $::clock_srams {
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e12
  foreach buffer $leaf_buffers {
    set box [$buffer getBBox]
    set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $buffer
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set parent [$feed getFirstOutput]
  if {$parent ne "NULL" && [[sta::find_liberty_cell [[[$parent getInst] getMaster] getName]] is_buffer]} {
    set feed [[[$parent getInst] findITerm A] getNet]
  }
  $clock_pin connect $feed
  set name [string map {\\ {}} [$sram getName]]/clk
  set location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] + 2.0}]]
  insert_buffer -load_pins [get_pins $name] -buffer_cell [[$nearest getMaster] getName] \
    -location $location -buffer_name sram_clock_$index -net_name sram_clock_$index
  incr index
}
utl::info FLW 930 "hung $index SRAM clock pins on the register tree"

# Each spare flop joins the leaf net of the nearest buffer of the free-running tree.
foreach flop $::clock_spares {
  set box [$flop getBBox]
  set nearest ""
  set best 1e12
  foreach buffer $leaf_buffers {
    set leaf [$buffer getBBox]
    set distance [expr {abs([$leaf xCenter] - [$box xCenter]) + abs([$leaf yCenter] - [$box yCenter])}]
    if {$distance < $best} {
      set best $distance
      set nearest $buffer
    }
  }
  [$flop findITerm CLK] connect [[$nearest getFirstOutput] getNet]
}
utl::info FLW 931 "hung [llength $::clock_spares] spare flop clock pins on leaves of the free-running tree"
detailed_placement

source $::env(PROJECT_DIR)/flow/scan_reorder.tcl

# PORT BUDGETS ON THE TREE
# The constraints are read again with the tree built, so that every port budget counts
# from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
source $::env(PROJECT_DIR)/constraints/chain_share.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
source $::env(PROJECT_DIR)/flow/scan_repair.tcl
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
