source [file dirname [info script]]/libraries.tcl
set build_dir $::env(BANK_GROUP_BUILD)

# LEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef

# NETLIST
read_verilog $build_dir/synth.v
link_design wbx_bank_group

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set starting_utilization 0.46
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The margin keeps the outer rails and their vias inside the die. The core width steps by a
# row height, so that the 2:1 die leaves a core of whole rows.
set row_height 0.27
set margin [expr {2 * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $starting_utilization}]
set core_width [expr {(sqrt(4 * $margin * $margin + 8 * $core_area) - 2 * $margin) / 4}]
set core_width [expr {$row_height * round($core_width / $row_height)}]
set core_height [expr {2 * $core_width + 2 * $margin}]
set width [expr {$core_width + 2 * $margin}]
set height [expr {2 * $width}]
initialize_floorplan \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

puts [format "die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $width $height $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ROUTING LAYERS
# M1 carries only cell pins and rails
set_routing_layers -signal M2-M6 -clock M4-M6

# REGISTER FILES
# Bank 0 south, bank 1 north, pin edge facing east. The macro's pins are 24 nm squares on the
# M4 pitch, so a macro placed on the row grid alone leaves them between M4 tracks, and the detailed
# router finds no way into some of them (DRT-0255). Its origin steps by 2.16 um, the least multiple
# of the row height and the M4 pitch.
set macro_halo 1.08
set macro_step 2.16
set m4_tracks [$block findTrackGrid [$tech findLayer M4]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_bank\\?\[(\d)} [$inst getName] -> bank]} {
    error "register file [$inst getName] belongs to no bank"
  }
  set macro_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set centre [expr {$height * (2 * $bank + 1) / 4.0}]
  set y [expr {$macro_step * round(($centre - $macro_height / 2.0) / $macro_step)}]
  place_macro -macro_name [$inst getName] -location [list $margin $y] -orientation MY -exact

  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    if {[lsearch -exact -integer [$m4_tracks getGridY] [expr {([$box yMin] + [$box yMax]) / 2}]] < 0} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    error "register file [$inst getName] has $off_track signal pins off the M4 tracks"
  }
}

# HOLD BUFFER ROOM
# A half-density strip in front of the macro pins leaves room for hold buffers on its inputs
set buffer_strip 4.32
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x1 [expr {double([$box xMax]) / $dbu + $macro_halo}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  set y2 [expr {double([$box yMax]) / $dbu}]
  create_blockage -region [list $x1 $y1 [expr {$x1 + $buffer_strip}] $y2] -max_density 50
}

# TAPS
# The macros stand against the core edge, so no short row beside them goes without taps
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $row_height

# RESERVED M6 BANDS
# A third of the M6 tracks, in four bands, is kept for the top's buses
set m6 [$tech findLayer M6]
set m6_pitch [expr {double([$m6 getPitch]) / $dbu}]
set band_count 4
set band_tracks [expr {int(ceil($height / $m6_pitch / 3.0 / $band_count))}]
set band_height [expr {$band_tracks * $m6_pitch}]
set bands {}
for {set i 0} {$i < $band_count} {incr i} {
  set centre [expr {$height * ($i + 0.5) / $band_count}]
  set low [expr {$m6_pitch * round(($centre - $band_height / 2.0) / $m6_pitch)}]
  lappend bands [list $low [expr {$low + $band_height}]]
  create_obstruction -region [list 0 $low $width [expr {$low + $band_height}]] -layer M6
}
puts "M6 bands (um): $bands"

# POWER GRID
# pdngen cuts the M6 straps, and so the supply pins, at the band obstructions. The rows inside a
# band are fed over M5 alone, and the worst functional drop sat there at the pin edge, where
# pdngen leaves out the last strap's via stacks in eight band rows (PDN-0195), and by the back
# edge. One more M5 pair near each edge takes it from 7.80 to 5.07 mV VDD (own drop script, grid
# rebuilt on the S3 database). M5 straps at half the pitch everywhere read 4.34 mV, but took 5% of
# the M3 and 7% of the M5 routing resources with their via stacks, and the detailed route of R18
# stalled at 1,618 violations.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7 -number_of_straps 1
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 58.05 -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# With the core straps alone the macros held the block's worst drop, so M5 straps cross them at
# a fifth of the core pitch
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen

# PINS
# M6 pins keep clear of the bands and supply straps
set m6_blocked $bands
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend m6_blocked [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
}

proc place_pin_column {names layer_name low high} {
  global block tech dbu width m6_blocked
  set layer [$tech findLayer $layer_name]
  set layer_width [expr {double([$layer getWidth]) / $dbu}]
  set tracks {}
  foreach y [[$block findTrackGrid $layer] getGridY] {
    set y [expr {double($y) / $dbu}]
    if {$y < $low || $y > $high} continue
    set free 1
    if {$layer_name eq "M6"} {
      foreach range $m6_blocked {
        if {$y > [lindex $range 0] - 0.1 && $y < [lindex $range 1] + 0.1} {
          set free 0
        }
      }
    }
    if {$free} {
      lappend tracks $y
    }
  }
  set count [llength $names]
  if {$count > [llength $tracks] / 2} {
    error "$count pins need more than the [llength $tracks] free $layer_name tracks between $low and $high um"
  }
  for {set i 0} {$i < $count} {incr i} {
    set y [lindex $tracks [expr {int(($i + 0.5) * [llength $tracks] / $count)}]]
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location [list $width $y] \
      -pin_size [list 0.24 $layer_width] -force_to_die_boundary
  }
}

# Result buses on M4 along the whole edge, the same bit of the eight buses side by side
set result_low {}
set result_control {}
set result_high {}
for {set bit 0} {$bit < 64} {incr bit} {
  for {set bus 0} {$bus < 8} {incr bus} {
    if {$bit < 32} {
      lappend result_low "wb_data\[[expr {64 * $bus + $bit}]\]"
    } else {
      lappend result_high "wb_data\[[expr {64 * $bus + $bit}]\]"
    }
  }
}
for {set bus 0} {$bus < 8} {incr bus} {
  lappend result_control "wb_valid\[$bus\]" "wb_class\[$bus\]"
  for {set bit 0} {$bit < 9} {incr bit} {
    lappend result_control "wb_tag\[[expr {9 * $bus + $bit}]\]"
  }
}
place_pin_column [concat $result_low $result_control $result_high] M4 0.5 [expr {$height - 0.5}]

# Each bank's request, read and credit pins in front of its half
set middle [expr {$height / 2.0}]
set middle_reach 6.0
foreach bank {0 1} {
  set names [list "rd_en\[$bank\]"]
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend names "rd_index\[[expr {6 * $bank + $bit}]\]"
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "rd_data\[[expr {64 * $bank + $bit}]\]"
  }
  lappend names "cr_free\[$bank\]" "err_drop\[$bank\]"
  if {$bank == 0} {
    place_pin_column [lreverse $names] M6 0.5 [expr {$middle - $middle_reach}]
  } else {
    place_pin_column $names M6 [expr {$middle + $middle_reach}] [expr {$height - 0.5}]
  }
}

# Clock, control and scan pins at the middle
set south_controls [list rst_n "group_id\[0\]" "group_id\[1\]" bist_start bist_busy bist_done "bist_fail\[0\]" "bist_fail\[1\]" test_mode scan_en]
set north_controls {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend south_controls "scan_in\[$chain\]"
  lappend north_controls "scan_out\[$chain\]"
}
# The clock takes the free M6 track nearest the middle, which a supply strap may cover
place_pin_column $south_controls M6 [expr {$middle - $middle_reach}] [expr {$middle - 1.0}]
place_pin_column [list clk] M6 [expr {$middle - 1.0}] [expr {$middle + 1.0}]
place_pin_column $north_controls M6 [expr {$middle + 1.0}] [expr {$middle + $middle_reach}]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place on the east edge"
  }
}

# PIN ACCESS STRIP
# The abstract blocks the whole outline up to the pins, so the top's wires stop at the pin edge.
# Our own routing keeps out of a strip along that edge as well, except along each pin's own track
# on its own layer, or the top's wire onto a pin would meet our metal beside it. The router counts a
# blockage as wide metal, so each pin's corridor keeps the wide-metal spacing of its layer (0.072 um
# on M4 to M6 against 0.024 to 0.032 for minimum metal): with the minimum spacing, every wire onto a
# pin broke the spacing table against the strip (run R20, 1,557 markers along the pin edge).
set strip_layers {M1 M2 M3 M4 M5 M6}
set strip_depth 0.144
set pin_edge $width
set corridors {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set wide [expr {round(($width + $height) * $dbu)}]
      set spacing [expr {double([$layer getSpacing $wide $wide]) / $dbu}]
      set pin_edge [expr {min($pin_edge, double([$box xMin]) / $dbu)}]
      dict lappend corridors [$layer getName] \
        [list [expr {double([$box yMin]) / $dbu - $spacing}] [expr {double([$box yMax]) / $dbu + $spacing}]]
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      dict lappend corridors M6 [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
foreach band $bands {
  dict lappend corridors M6 $band
}

set strip_low [expr {$pin_edge - $strip_depth}]
set strip_blockages 0
foreach layer_name $strip_layers {
  set open [expr {[dict exists $corridors $layer_name] ? [lsort -real -index 0 [dict get $corridors $layer_name]] : {}}]
  set low 0.0
  foreach span [concat $open [list [list $height $height]]] {
    lassign $span from to
    if {$from > $low} {
      create_obstruction -region [list $strip_low $low $width $from] -layer $layer_name
      incr strip_blockages
    }
    set low [expr {max($low, $to)}]
  }
}
puts [format "pin access strip: %.3f um deep from x = %.3f um, %d blockages" \
  [expr {$width - $strip_low}] $strip_low $strip_blockages]

# TIE CELLS
repair_tie_fanout -separation 5 [lindex [get_lib_pins TIELOx1_ASAP7_75t_R/L] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins TIEHIx1_ASAP7_75t_R/H] 0]

write_db $build_dir/2_floorplan.odb
