source [file dirname [info script]]/load.tcl

read_db $build/2_1_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 run under the bumps, each rail's straps 10 um apart and the two rails interleaved, so
# that every bump, 50 um apart per rail, lands on a crossing of its own rail. M7 joins them to the
# M5 and M6 straps and, over the bank groups, to the groups' M6 supply pins. The M9 straps are the
# block's supply pins, where the bumps land. With straps of 1.6 um every 50 um the functional
# drop on the clock-tree database was 3.87% VDD and 3.50% VSS; with 2.0 um (the layers' widest)
# every 10 um it was 1.20% VDD and 1.77% VSS (own drop script on the same database, grid rebuilt
# in a scratch session).
set bump_pitch 50.0
set mesh_pitch [expr {$bump_pitch / 5}]
set mesh_width 2.0
set mesh_offset [expr {$bump_pitch / 4}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7, and between M8 and M9, break the spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANK GROUPS
# Their supply pins are M6 straps outside the reserved bands, reached from the top's M7. Every
# group gets its straps at the same distances from its back edge, where its register files stand,
# so the mirrored east pair has a grid of its own. Further straps land over the register files'
# centre line and, for VSS, by the group's centre line, where the grid analysis draws a block's
# current from each supply pin.
set group_master [[ord::get_db] findMaster wbx_bank_group]
set group_width [expr {double([$group_master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set group_strap_pitch 10.8
set group_strap_offset 2.7
set group_extra_straps [list VDD 4.32 VSS 5.12 VSS [expr {$group_width / 2 + 0.8}]]
foreach {grid orientation} {bank_groups_west R0 bank_groups_east MY} {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells wbx_bank_group -orient $orientation \
    -grid_over_boundary -starts_with GROUND
  if {$orientation eq "R0"} {
    set offset $group_strap_offset
  } else {
    set offset [expr {fmod($group_width - $group_strap_offset, $group_strap_pitch)}]
  }
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 4.856 -pitch $group_strap_pitch -offset $offset
  foreach {net x} $group_extra_straps {
    set offset [expr {$orientation eq "R0" ? $x : $group_width - $x}]
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -pitch $group_strap_pitch -offset $offset \
      -number_of_straps 1 -nets $net
  }
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
}

# FP REGISTER FILES
# Their supply pins are M4 bars across the macro, reached from the core's M5 straps
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid register_files -layers {M4 M5}

# The bank groups' views leave M6 open in the reserved bands, where the core's straps would land.
# Blockages over the groups keep the M5 and M6 straps out while the grid is built, and go again,
# so that the bands stay free for the top's buses.
set block [ord::get_db_block]
set blockages {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne "wbx_bank_group"} continue
  set box [$instance getBBox]
  foreach layer {M5 M6} {
    lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

pdngen

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_2_grid
