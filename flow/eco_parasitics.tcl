read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance. Each takes the platform's value from
# setRC.tcl (kohm a cut), as sign-off's extraction does.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach {line via kohm} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $rc]] {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000}]
}
close $rc

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
