source [file dirname [info script]]/libraries.tcl
set build_dir $::env(BANK_GROUP_BUILD)

read_db $build_dir/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# SCAN FLOPS
# SDFH keeps the D, CLK and QN of DFFHQN and adds SI and SE. Until the chains are stitched,
# each scan flop has its own tie-low cell on SI and SE, so the flop works as before.
set swapped 0
foreach flop [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$flop findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets $pin $net
    }
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }

  set tie [odb::dbInst_create $block $tie_master ${name}_scan_tie]
  set tie_net [odb::dbNet_create $block ${name}_scan_tie]
  [$tie findITerm L] connect $tie_net
  [$scan_flop findITerm SI] connect $tie_net
  [$scan_flop findITerm SE] connect $tie_net
  incr swapped
}
global_connect

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan flops swapped: $swapped, flops without scan left: $left"
if {$swapped == 0 || $left > 0} {
  error "scan swap incomplete"
}

write_db $build_dir/2_scan.odb
