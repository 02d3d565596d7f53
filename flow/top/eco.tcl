source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/fill.tcl
source [file dirname [info script]]/band_capacity.tcl
source $platform/liberty_suppressions.tcl

read_timing_views
read_db $build/5_route.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_routing_resources
restore_band_capacity

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc slacks {} {
  set result {}
  foreach scene {slow fast} {
    foreach side {max min} {
      lappend result [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    }
  }
  return $result
}

# sta::max_fanout_violation_count crashed (signal 11 in CheckFanouts) on the extracted routed top, as
# on the bank group, so the violators are counted from the report instead, for slew and
# capacitance; fanout is left to sign-off's electrical check
proc electrical_violations {} {
  set report_file $::build/reports/6_electrical_violators.rpt
  report_check_types -max_slew -max_capacitance -violators > $report_file
  set file [open $report_file]
  set count [regexp -all {VIOLATED} [read $file]]
  close $file
  return $count
}

proc drc_count {file_name} {
  if {![file exists $file_name]} {
    return "no report"
  }
  set violations 0
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
  return $violations
}

# ROUTED TIMING
# The hold target leaves room for the few picoseconds that flat timing through the bank groups
# loses against their views
set hold_target 8.0
# Extraction alone leaves the timer without parasitics, so they go through a SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/6_routed.spef
read_spef $build/reports/6_routed.spef
set before [slacks]
set electrical [electrical_violations]
puts [format "routed: setup slow %.1f, hold slow %.1f, setup fast %.1f, hold fast %.1f ps, %d electrical" \
  {*}$before $electrical]
report_checks -path_delay max -scenes slow -digits 1 > $build/reports/6_setup_before_eco.rpt
report_checks -path_delay min -scenes fast -digits 1 > $build/reports/6_hold_before_eco.rpt

lassign $before setup_slow hold_slow setup_fast hold_fast
set repair [expr {min($setup_slow, $setup_fast) < 0 || min($hold_slow, $hold_fast) < $hold_target
  || $electrical > 0}]
set drc [drc_count $build/reports/5_route_drc.rpt]

# The bank group's repair showed that an incremental global route in a fresh session re-routes
# every net of a routed block, and the detailed router then met 671,746 violations in its first
# pass, so the repair runs only when asked for until that is mended
if {$repair && !$::env(TOP_ECO_REPAIR)} {
  puts "eco: repair needed but not enabled (TOP_ECO_REPAIR=0)"
  set repair 0
}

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
  detailed_route -output_drc $build/reports/6_eco_drc.rpt -verbose 1
  set drc [drc_count $build/reports/6_eco_drc.rpt]
  filler_placement [fill_cells]
  global_connect
  check_placement -verbose
}

# FINAL DATABASE
write_db $build/final.odb.tmp
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
file rename -force $build/final.odb.tmp $build/final.odb

# REPORTS
# Extraction alone leaves the timer without parasitics, so they go through a SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/6_final.spef
read_spef $build/reports/6_final.spef
set after [slacks]
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $build/reports/6_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $build/reports/6_hold_fast.rpt
report_checks -path_delay min -scenes slow -digits 1 > $build/reports/6_hold_slow.rpt
report_checks -path_delay max -scenes fast -digits 1 > $build/reports/6_setup_fast.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/6_electrical.rpt

set cells 0
set cell_area 0.0
set hold_area 0.0
set flavor_counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
  dict incr flavor_counts $flavor
}
set summary [open $build/reports/6_final_summary.rpt w]
puts $summary "eco repair      [expr {$repair ? "yes" : "no"}]"
foreach label {"setup wns slow" "hold wns slow " "setup wns fast" "hold wns fast "} old $before new $after {
  puts $summary [format "%s  %.1f ps routed, %.1f ps final" $label $old $new]
}
puts $summary "electrical      $electrical before, [electrical_violations] after"
puts $summary "drc violations  $drc"
puts $summary "cells           $cells"
puts $summary [format "cell area       %.1f um2" $cell_area]
puts $summary [format "hold buffers    %.1f um2 (%.2f %% of cell area)" $hold_area [expr {100.0 * $hold_area / $cell_area}]]
dict for {flavor count} $flavor_counts {
  puts $summary [format "cells %-9s %d (%.1f %%)" $flavor $count [expr {100.0 * $count / $cells}]]
}
close $summary
puts [exec cat $build/reports/6_final_summary.rpt]
