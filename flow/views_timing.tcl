set corner $::env(CORNER_NAME)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set project [file dirname [file dirname [file normalize [info script]]]]

# LIBRARIES OF THE CORNER
# One corner a session, because with several loaded every view gets the slow corner's
# clock-to-output. The SRAM has a typical view only, which stands in at every corner.
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
  dict for {group date} $dates {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# ROUTED BLOCK
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $project/constraints/views.sdc
set_propagated_clock [all_clocks]
read_spef $views/guahayona_ce_$corner.spef

# The router's own timer settings, so that the view follows the sign-off timer.
source $::env(VIEW_TIMING_HOOK)

# TIMING VIEW
# The functional views keep the names of earlier releases, and the other modes take theirs.
set name [expr {$mode eq "func" ? "guahayona_ce_$corner" : "guahayona_ce_${mode}_$corner"}]
write_timing_model -library_name $name -cell_name guahayona_ce $views/$name.lib
