set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set root_x [expr {$core_left + $core_width / 2}]
set root_y [expr {$core_bottom + $core_height / 2}]

# CLOCK WIRES
# The platform prices every clock wire at 51 ohm/um. The tree runs on M5 and above, and
# M5 has 19 ohm/um.
set_wire_rc -clock -layer M5

# Double width is illegal on M6 and M7 in this kit (M6.W.3, M7.W.3), so the trunk keeps
# the minimum width and takes double spacing.
create_ndr -name clock_trunk -spacing *2

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them far from the
# registers. Their pins leave the clock net here and join the register tree after it.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set ::clock_srams {}
set sram_left [ord::dbu_to_microns [$core xMax]]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::clock_srams $inst
    $iterm disconnect
    set halo [ord::dbu_to_microns [[$inst getHalo] xMin]]
    set sram_left [expr {min($sram_left, [ord::dbu_to_microns [[$inst getBBox] xMin]] - $halo)}]
  }
}
utl::info FLW 920 "took [llength $::clock_srams] SRAM clock pins off the clock net"

# SPARE FLOP CLOCK PINS
# Spare flops spread over the lane band drew the free-running tree out to them, which
# added 60 buffers and took the sample input registers 10 ps later at FF, past the
# 5 ps of their window. They leave the clock net here and hang on a leaf nearby after it.
set ::clock_spares {}
foreach iterm [$clock_net getITerms] {
  if {[string match spare_*_flop [[$iterm getInst] getName]]} {
    lappend ::clock_spares [$iterm getInst]
    $iterm disconnect
  }
}
utl::info FLW 924 "took [llength $::clock_spares] spare flop clock pins off the clock net"

proc output_net {inst} {
  return [[[sta::sta_to_db_inst $inst] getFirstOutput] getNet]
}

# TRUNK
# From the pin at the southwest corner the trunk runs north in the margin west of the
# SRAM row, then east to the root at the core center, with a buffer every trunk_step.
set trunk_step 70.0
set pin_x [ord::dbu_to_microns [[$clock_port getBBox] xCenter]]
set margin_x [expr {($core_left + $sram_left) / 2}]
set rise [expr {$root_y - $core_bottom}]
set length [expr {$rise + $root_x - $margin_x}]
set stages [expr {int(ceil($length / $trunk_step))}]
set points [list [list $pin_x [expr {$core_bottom + 1.0}]]]
for {set stage 1} {$stage < $stages} {incr stage} {
  set distance [expr {$stage * $length / $stages}]
  if {$distance <= $rise} {
    lappend points [list $margin_x [expr {$core_bottom + $distance}]]
  } else {
    lappend points [list [expr {$margin_x + $distance - $rise}] $root_y]
  }
}
lappend points [list $root_x $root_y]

# Each buffer goes in right after the driver of the net that holds the sinks, so the
# trunk grows from the pin toward the root, and the last one inserted is the root.
set ::clock_own_nets {}
set ::clock_own_cells {}
set index 0
foreach point $points {
  set buffer [insert_buffer -net [$clock_net getName] -buffer_cell $::env(CLOCK_TRUNK_CELL) \
    -location $point -buffer_name clk_trunk_$index -net_name clk_trunk_$index]
  lappend ::clock_own_cells $buffer
  set clock_net [output_net $buffer]
  incr index
}
foreach buffer [lrange $::clock_own_cells 1 end] {
  lappend ::clock_own_nets [[[sta::sta_to_db_inst $buffer] findITerm A] getNet]
}
set ::clock_own_nets [lmap net $::clock_own_nets {$net getName}]
utl::info FLW 921 "trunk of [llength $points] buffers, [format %.0f $length] um to the root at [format {%.1f %.1f} $root_x $root_y]"

# PLACEMENT OF THE TRUNK
# Buffers that landed on an SRAM move to the nearest free sites. They then stay put, and
# dont_touch keeps the tree builder from buffering the trunk again.
foreach name $::clock_own_nets {
  assign_ndr -ndr clock_trunk -net $name
}
set_dont_touch $::clock_own_cells
set_dont_touch $::clock_own_nets
detailed_placement
foreach buffer $::clock_own_cells {
  [sta::sta_to_db_inst $buffer] setPlacementStatus FIRM
}
