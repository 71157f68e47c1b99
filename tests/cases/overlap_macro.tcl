read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set macros [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]

# Slide the second SRAM onto the first, as a bad floorplan would.
set first [lindex $macros 0]
set second [lindex $macros 1]
$second setPlacementStatus PLACED
$second setLocation [[$first getBBox] xMin] [[$first getBBox] yMin]
$second setPlacementStatus FIRM
write_db $::env(BAD_DB)
