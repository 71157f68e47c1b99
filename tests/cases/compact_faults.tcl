read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# One control group moved onto the training SRAM's halo, and the taps of one end-gap row removed.
set training NULL
foreach inst [$block getInsts] {
  if {[string match *u_training* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set training $inst
  }
}
set box [$training getBBox]
set x [expr {[$box xMin] + [ord::microns_to_dbu 4.0]}]
set y [expr {[$box yMax] + [ord::microns_to_dbu 0.5]}]
foreach inst [$block getInsts] {
  if {[string match spare_control_40_* [$inst getName]]} {
    $inst setLocation $x $y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] == [[$block getCoreArea] xMin] && [$row_box dx] < [ord::microns_to_dbu 5.0]
      && [$row_box yMin] > [ord::microns_to_dbu 40.0]} {
    break
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match TAPCELL* [[$inst getMaster] getName]] && [$box yMin] == [$row_box yMin]
      && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]} {
    puts "removed tap [$inst getName] of [$row getName]"
    odb::dbInst_destroy $inst
  }
}
write_db $::env(BAD_DB)
