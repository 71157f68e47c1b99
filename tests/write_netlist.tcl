read_db $::env(DATABASE)

# PHYSICAL-ONLY CELLS
# Taps, fill and decap have supply pins alone, and no simulation model.
set physical {}
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    dict set physical [$master getName] 1
    incr removed
  }
}

write_verilog -remove_cells [dict keys $physical] $::env(NETLIST)
set kept [expr {[llength [[ord::get_db_block] getInsts]] - $removed}]
puts "netlist: $kept instances written, $removed physical-only left out"
