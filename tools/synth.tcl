lassign $argv netlist_file report_dir
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set sdc_file $::env(SYNTH_SDC)

# LIBRARIES
# Slow corner of all three thresholds. The first file sets the units (ps, fF), so the SRAM
# view, which is in ns and pF, is read last.
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libs \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty {*}$cell_libs
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef

# CELLS
# Flops are swapped for SDFH scan flops after the floorplan, so only DFFHQN (which has an
# SDFH twin of equal drive) may be used. Scan flops and the weakest cells are left to the
# layout, as in the platform's own list.
set_dont_use {
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
  *x1p*_ASAP7* *xp*_ASAP7*
}
set_thread_count 8

# REGISTERS
# Equal registers must stay apart: the two mid and eight group registers of the command
# tree hold the same value by design, and each drives its own quarter or eighth of the lanes.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES AND CONSTRAINTS
read_rtl -top guahayona_ce {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -stages $report_dir/stages
report_results > $report_dir/synth_results.txt
report_estimate -path_count 4 > $report_dir/synth_estimate.txt
report_cell_usage > $report_dir/synth_cells.txt
write_register_record $report_dir/synth_registers.txt
write_netlist $netlist_file
