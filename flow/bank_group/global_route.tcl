source [file dirname [info script]]/libraries.tcl
set build_dir $::env(BANK_GROUP_BUILD)
set report_dir $build_dir/reports

read_db $build_dir/4_cts.odb

# CONSTRAINTS
set ::SIGNOFF_MODE flow
set ::clock_tree_built 1
read_sdc $::env(BANK_GROUP_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}

# GLOBAL ROUTE
# M1 holds only the cells' own pins and rails. The M6 bands carry routing obstructions from the
# floorplan, so no signal takes a track there. M2 and M3 carry most of the cells' pin access, and
# at 0.25 they filled to 57% while M4 and M5 stayed under a third; the higher adjustments move the
# longer nets up, so the detailed router has room for pin access on the lower layers.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M6 0.25
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -digits 1 > $report_dir/5_1_setup_before_repair.rpt
report_checks -path_delay min -scenes fast -digits 1 > $report_dir/5_1_hold_before_repair.rpt

# TIMING REPAIR
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 12 -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair_timing.rpt
check_placement -verbose

# RESERVED BANDS
# No M6 routing guide of a signal may lie inside a band. Guides are whole routing cells, so one
# that straddles a band's edge is legal; the routed wires are checked exactly after detailed routing.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set bands {}
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
if {[llength $bands] == 0} {
  error "global route: the floorplan has no M6 band"
}
set intruders 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $m6} continue
    set box [$guide getBox]
    foreach band $bands {
      lassign $band low high
      if {[$box yMin] >= $low && [$box yMax] <= $high} {
        incr intruders
        puts "band intruder: [$net getName]"
      }
    }
  }
}

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $report_dir/5_1_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $report_dir/5_1_hold_fast.rpt
report_clock_skew -setup -digits 1 > $report_dir/5_1_skew.rpt

set summary [open $report_dir/5_1_global_route_summary.rpt w]
foreach scene {slow fast} {
  foreach side {max min} {
    set scene_object [sta::find_scene $scene]
    puts $summary [format "%s wns %-4s %.1f ps   tns %.1f ps" [expr {$side eq "max" ? "setup" : "hold "}] $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]]
  }
}
puts $summary "M6 band guides  $intruders"
close $summary
puts [exec cat $report_dir/5_1_global_route_summary.rpt]
if {$intruders > 0} {
  error "global route: $intruders signal guides in the reserved M6 bands"
}

write_db $build_dir/5_1_global_route.odb
