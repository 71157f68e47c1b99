read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# One gate input left floating, one gate without dont_touch, one flop on a gated clock and
# one group moved 30 um from its point.
set gate [$block findInst spare_control_40_nand2_0]
set tie [[$gate findITerm A] getNet]
$tie setDoNotTouch 0
$gate setDoNotTouch 0
[$gate findITerm A] disconnect
$tie setDoNotTouch 1

set flop [$block findInst spare_lane_05_flop]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect [[$inst findITerm GCLK] getNet]
    break
  }
}

foreach inst [$block getInsts] {
  if {[string match spare_east_63_* [$inst getName]]} {
    $inst setLocation [expr {[[$inst getBBox] xMin] - [ord::microns_to_dbu 30]}] [[$inst getBBox] yMin]
  }
}
write_db $::env(BAD_DB)
