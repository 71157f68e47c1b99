set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]

# CHAIN STAGES AT THE EDGES
# Each chain's in-stage stands at the west edge beside its pins and its out-stage at the
# east edge, so that our side of every path across the abutment stays within its 350 ps.
# Left to the placer, the stages moved toward the center and the ready inputs reached
# 70 enables over 130 um.
set stage_depth 10.0
set stage_margin 2.0

proc pin_span {block pattern} {
  set bottom 1e9
  set top -1e9
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      set bottom [expr {min($bottom, [ord::dbu_to_microns [$box yMin]])}]
      set top [expr {max($top, [ord::dbu_to_microns [$box yMax]])}]
    }
  }
  return [list $bottom $top]
}

set stages {
  cfg_in_*  west {^u_cfg\.u_in_stage\.}
  res_in_*  west {^u_res\.u_in_stage\.}
  cfg_out_* east {^u_cfg\.u_out_stage\.}
  res_out_* east {^u_res\.u_out_stage\.}
}
set regions {}
set patterns {}
foreach {pins edge pattern} $stages {
  lassign [pin_span $block $pins] bottom top
  set bottom [expr {$bottom - $stage_margin}]
  set top [expr {$top + $stage_margin}]
  if {$edge eq "west"} {
    set box [list $core_left $bottom [expr {$core_left + $stage_depth}] $top]
  } else {
    set box [list [expr {$core_right - $stage_depth}] $bottom $core_right $top]
  }
  lappend regions [inclusive_region $block [string map {_* _stage} $pins] $box]
  lappend patterns $pattern
}
set members [fill_regions [group_cells $block $patterns] $regions]
utl::info FLW 955 "chain stage regions hold [join $members {, }] cells"
