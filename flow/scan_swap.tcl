set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# SDFH stores D (or SI) and drives QN like DFFHQN, so clock, data and output keep their
# nets. SI shares the D net until the chains are stitched, so the flop behaves as before in
# both modes and the placer sees no new net.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SI] connect [dict get $nets D]
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
utl::info FLW 910 "swapped $swapped flops for scan flops"
