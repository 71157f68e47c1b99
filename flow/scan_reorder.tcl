set block [ord::get_db_block]

# CHAINS AS STITCHED
# Each chain keeps its flops. Only the order within the chain changes, so that flops on
# one clock net follow each other: a hop between two leaves of the tree carries their skew
# into a hold check that no logic delays. The chains are traced from their input ports, so
# the stage can run again on the placed database.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Scan inputs and chain output buffers that a net reaches, through the buffers that
# placement repair may have put on it.
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [scan_loads $current] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match scan_out_buffer_* $name] || [string match output* $name]} {
        lappend found $iterm
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

set chains {}
set tails {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [scan_loads $net]
  while {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
    set loads [scan_loads $net]
  }
  set flops {}
  while 1 {
    set next [chain_loads $net]
    if {[llength $next] != 1} {
      utl::error FLW 940 "scan chain $chain: [llength $next] scan loads after [llength $flops] flops"
    }
    set load [lindex $next 0]
    if {[[$load getMTerm] getName] ne "SI"} {
      dict set tails $chain $load
      break
    }
    set flop [$load getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  dict set chains $chain $flops
}
set order_file $::env(RESULTS_DIR)/scan_chains.txt

proc clock_net_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

set hops_before 0
set hops_after 0
set order [open $order_file w]
dict for {chain flops} $chains {
  # Groups follow the mean of their flops' positions in the stitched chain, and flops keep
  # their stitched order within a group, so the chain still runs down and back up its strip.
  set groups {}
  set position 0
  set previous_net ""
  foreach flop $flops {
    set net [clock_net_of $flop]
    dict lappend groups $net [list $position $flop]
    if {$position > 0 && $net ne $previous_net} {
      incr hops_before
    }
    set previous_net $net
    incr position
  }
  set ranked {}
  dict for {net members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
  }
  set reordered {}
  foreach group [lsort -real -index 0 $ranked] {
    foreach member [lindex $group 1] {
      lappend reordered [lindex $member 1]
    }
  }
  incr hops_after [expr {[dict size $groups] - 1}]

  # The head net drives the first flop's scan input, and the last QN drives the chain's
  # output buffer.
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set tail_sink [dict get $tails $chain]

  set previous $head
  set index 0
  foreach flop $reordered {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $order "$chain $index [$flop getName]"
    incr index
  }
  $tail_sink disconnect
  $tail_sink connect $previous
}
close $order
utl::info FLW 941 "scan chains reordered by clock net: $hops_before hops between clock nets before, $hops_after after"
