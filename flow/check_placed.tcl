read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result] || !$result} {
    puts "FAIL supply $net is not connected in one piece"
    incr failures
  }
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MY}} {
    puts "FAIL macro $name is [$inst getOrient], not R0 or MY"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr failures
  }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAIL macros [$first getName] and [$second getName] overlap"
      incr failures
    }
  }
}
puts "macros: [llength $macros] checked"

if {$failures} {
  puts "placed design check: FAIL ($failures)"
  exit 1
}
puts "placed design check: PASS"
