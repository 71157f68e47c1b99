set block [ord::get_db_block]
set chain_count 16

# FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Input or output signal pins of a net or an instance.
proc signal_pins {object direction} {
  set pins {}
  foreach iterm [$object getITerms] {
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# CHAINS
# Chain i takes the i-th sixteenth of the flops from the west. It runs down the west half
# of its strip and back up the east half, so both ends are near its pins on the north edge.
# SDFH drives QN, so every stage inverts the shifted data.
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set tied {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 1 [lrange $strip $half end]]

  # The chain starts behind the port's input buffer, if the flow gave it one.
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [signal_pins $previous in]
  while {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set previous [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
    set loads [signal_pins $previous in]
  }

  set position 0
  foreach entry [concat $down $up] {
    set flop [lindex $entry 2]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [net_of $block [$flop findITerm QN] "[$flop getName]_scan_q"]
    puts $order_file "$chain $position [$flop getName]"
    incr position
  }

  # Synthesis tied the scan outputs low. The last QN takes the place of the tie, ahead of
  # any output buffer.
  set sink [$block findBTerm "scan_out\[$chain\]"]
  set net [$sink getNet]
  set drivers [signal_pins $net out]
  set sink_is_port 1
  while {[llength $drivers] == 1 && [is_buffer [[lindex $drivers 0] getInst]]} {
    set sink_is_port 0
    set sink [lindex [signal_pins [[lindex $drivers 0] getInst] in] 0]
    set net [$sink getNet]
    set drivers [signal_pins $net out]
  }
  $sink disconnect
  if {$sink_is_port} {
    # Synthesis gave the tied port no buffer, so the chain's end gets one here, placed at
    # the pin for detailed placement to legalize.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    [$buffer findITerm Y] connect $port_net
    $sink connect $port_net
    set pin_box [[lindex [$sink getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - [ord::microns_to_dbu 3.0]}]
    $buffer setPlacementStatus PLACED
  } else {
    $sink connect $previous
  }
  lappend tied $net
  utl::info FLW 911 "scan chain $chain has $position flops"
}
close $order_file

# TIES
set removed 0
foreach net [lsort -unique $tied] {
  if {[llength [signal_pins $net in]] == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver [signal_pins $net out] {
      odb::dbInst_destroy [$driver getInst]
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
utl::info FLW 912 "removed $removed tie cells left without loads"

# New buffers need their supply pins joined.
global_connect
