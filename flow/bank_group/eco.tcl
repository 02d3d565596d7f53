source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/bands.tcl
set build_dir $::env(BANK_GROUP_BUILD)
set report_dir $build_dir/reports

read_db $build_dir/5_route.odb

# CONSTRAINTS
set ::SIGNOFF_MODE flow
set ::clock_tree_built 1
read_sdc $::env(BANK_GROUP_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}

# The routed hold misses sit at the register files' write pins, where the pin edge leaves little
# room, so the ECO may use the kit's delay cells, which give several buffers' delay in one site
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

set block [ord::get_db_block]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

proc slacks {} {
  set result {}
  foreach scene {slow fast} {
    foreach side {max min} {
      lappend result [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    }
  }
  return $result
}

# sta::max_fanout_violation_count crashed here on the extracted routed block, so the violators
# are counted from the report instead
proc electrical_violations {} {
  set report_file $::report_dir/6_electrical.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_file
  set file [open $report_file]
  set count [regexp -all {VIOLATED} [read $file]]
  close $file
  return $count
}

# ROUTED TIMING
# The hold target leaves room for the few picoseconds that flat timing at the top loses
set hold_target 8.0
# Extraction alone leaves the timer without parasitics, so they go through a SPEF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/6_routed.spef
read_spef $report_dir/6_routed.spef
set before [slacks]
set electrical [electrical_violations]
puts [format "routed: setup slow %.1f, hold slow %.1f, setup fast %.1f, hold fast %.1f ps, %d electrical" \
  {*}$before $electrical]
report_checks -path_delay max -scenes slow -digits 1 > $report_dir/6_setup_before_eco.rpt
report_checks -path_delay min -scenes fast -digits 1 > $report_dir/6_hold_before_eco.rpt

lassign $before setup_slow hold_slow setup_fast hold_fast
set repair [expr {min($setup_slow, $setup_fast) < 0 || min($hold_slow, $hold_fast) < $hold_target
  || $electrical > 0}]

# The repair's incremental global route re-routed every net of the routed block, and the detailed
# router then met 671,746 violations in its first pass, so the repair runs only when asked for
# until that is mended
if {$repair && !$::env(BANK_GROUP_ECO_REPAIR)} {
  puts "eco: repair needed but not enabled (BANK_GROUP_ECO_REPAIR=0)"
  set repair 0
}

# REPAIR
if {$repair} {
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  set_global_routing_layer_adjustment M4-M6 0.25
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin $hold_target

  # Endpoints that hold repair leaves short get a delay cell of their own in front of the pin
  set mended {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 200 -slack_max $hold_target] {
    set pin [$path_end pin]
    set pin_name [get_full_name $pin]
    if {$pin_name in $mended} continue
    set index [llength $mended]
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins [list $pin_name] -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    lappend mended $pin_name
  }
  puts "eco: [llength $mended] delay cells in front of hold endpoints"

  # Cells that the repair left alone keep their places, so that only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} continue
    if {[lindex [dict get $placed $name] 2] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets of new, moved or resized cells lose their wires, so the router takes them anew
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "eco: $touched nets lost their wires"

  # The incremental router counts the routed wires against the adjusted capacities and reports
  # congestion where the detailed route is clean; the detailed router and its check judge instead
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/6_eco_congestion.rpt
  detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1
  filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
    DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
  global_connect
  check_placement -verbose
}

# FINAL DATABASE
# Extraction drops the router's patches from this session's copy, so without a repair the routed
# files themselves become the final ones
if {$repair} {
  write_db $build_dir/final.odb.tmp
  write_def $build_dir/final.def
} else {
  # A copy keeps its source's date, cut to whole seconds, which leaves it older than the routed
  # database and makes every later make call run this stage again, so both copies are dated now,
  # the DEF after the database
  file copy -force $build_dir/5_route.odb $build_dir/final.odb.tmp
  file copy -force $build_dir/5_route.def $build_dir/final.def
  exec touch $build_dir/final.odb.tmp
  exec touch $build_dir/final.def
}

set half_width [expr {[[[ord::get_db_tech] findLayer M6] getWidth] / 2}]
set intruders [band_wires $build_dir/final.def [m6_bands $block] $half_width]
if {[llength $intruders] > 0} {
  error "eco: [llength $intruders] signal wires in the reserved M6 bands: [lrange $intruders 0 4]"
}
file rename -force $build_dir/final.odb.tmp $build_dir/final.odb

# REPORTS
# Extraction alone leaves the timer without parasitics, so they go through a SPEF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/6_final.spef
read_spef $report_dir/6_final.spef
set after [slacks]
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $report_dir/6_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $report_dir/6_hold_fast.rpt
report_checks -path_delay min -scenes slow -digits 1 > $report_dir/6_hold_slow.rpt
report_checks -path_delay max -scenes fast -digits 1 > $report_dir/6_setup_fast.rpt

set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set summary [open $report_dir/6_final_summary.rpt w]
puts $summary "eco repair      [expr {$repair ? "yes" : "no"}]"
foreach label {"setup wns slow" "hold wns slow " "setup wns fast" "hold wns fast "} old $before new $after {
  puts $summary [format "%s  %.1f ps routed, %.1f ps final" $label $old $new]
}
puts $summary "electrical      $electrical before, [electrical_violations] after"
puts $summary "cells           $cells"
puts $summary [format "cell area       %.1f um2" $cell_area]
puts $summary "M6 band wires   [llength $intruders]"
close $summary
puts [exec cat $report_dir/6_final_summary.rpt]
