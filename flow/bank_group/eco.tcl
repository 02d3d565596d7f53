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

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}

# ROUTED TIMING
# The hold target leaves room for the few picoseconds that flat timing at the top loses
set hold_target 8.0
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set before [slacks]
set electrical [electrical_violations]
puts [format "routed: setup slow %.1f, hold slow %.1f, setup fast %.1f, hold fast %.1f ps, %d electrical" \
  {*}$before $electrical]
report_checks -path_delay max -scenes slow -digits 1 > $report_dir/6_setup_before_eco.rpt
report_checks -path_delay min -scenes fast -digits 1 > $report_dir/6_hold_before_eco.rpt

lassign $before setup_slow hold_slow setup_fast hold_fast
set repair [expr {min($setup_slow, $setup_fast) < 0 || min($hold_slow, $hold_fast) < $hold_target
  || $electrical > 0}]

# REPAIR
if {$repair} {
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin $hold_target
  detailed_placement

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

  global_route -end_incremental
  detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1
  filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
    DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
  global_connect
  check_placement -verbose
}

# FINAL DATABASE
write_db $build_dir/final.odb.tmp
write_def $build_dir/final.def

set half_width [expr {[[[ord::get_db_tech] findLayer M6] getWidth] / 2}]
set intruders [band_wires $build_dir/final.def [m6_bands $block] $half_width]
if {[llength $intruders] > 0} {
  error "eco: [llength $intruders] signal wires in the reserved M6 bands: [lrange $intruders 0 4]"
}
file rename -force $build_dir/final.odb.tmp $build_dir/final.odb

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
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
