# SPARE GROUPS
# Planned points (um) by region, from the floorplan (specification, Release 2.2). The lane
# band takes two full rows over the north arms and three points on each side of the
# control cluster in the two lower rows. The control cluster takes a 5 x 4 grid over the
# registers, sequencer, scaler and result center, and each chain-stage strip a column of six.
set spare_regions {lane control west east}
set spare_points {}
if {[info exists ::env(SPARE_PLAN)] && $::env(SPARE_PLAN) eq "band"} {
  source [file join [file dirname [info script]] spare_band.tcl]
} else {
  foreach y {121.0 133.5} {
    foreach x {24 49 74 99 124 149 174 199 224 249} {
      lappend spare_points [list lane $x $y]
    }
  }
  foreach y {95.0 107.5} {
    foreach x {26 50 74 210 232 254} {
      lappend spare_points [list lane $x $y]
    }
  }
  foreach y {93.0 99.0 105.0 111.0} {
    foreach x {104 126 148 170 192} {
      lappend spare_points [list control $x $y]
    }
  }
  foreach y {96 102 108 114 120 126} {
    lappend spare_points [list west 7.0 $y]
    lappend spare_points [list east 275.0 $y]
  }
}

# The cells of one group and the tie cell that holds each one's inputs. The flop's D is
# tied low; its clock and scan enable join the design's nets.
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_flop SDFHx1_ASAP7_75t_L
set spare_gates {
  nand2_0 NAND2x1_ASAP7_75t_L  low
  nand2_1 NAND2x1_ASAP7_75t_L  low
  nor2_0  NOR2x1_ASAP7_75t_L   high
  nor2_1  NOR2x1_ASAP7_75t_L   high
  inv_0   INVx1_ASAP7_75t_L    low
  inv_1   INVx1_ASAP7_75t_L    low
  aoi22   AOI22x1_ASAP7_75t_L  high
  oai22   OAI22x1_ASAP7_75t_L  high
  xor2    XOR2x1_ASAP7_75t_L   low
  xnor2   XNOR2x1_ASAP7_75t_L  high
  buf     BUFx4_ASAP7_75t_L    low
}
