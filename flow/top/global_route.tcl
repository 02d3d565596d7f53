source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/band_capacity.tcl
source $platform/liberty_suppressions.tcl

read_timing_views
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
set_routing_resources
restore_band_capacity
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -digits 1 > $build/reports/5_1_setup_before_repair.rpt
report_checks -path_delay min -scenes fast -digits 1 > $build/reports/5_1_hold_before_repair.rpt

# TIMING REPAIR
# Routed and extracted wires left 22 pins over the slew limit at the slow corner after a 10% margin
# here, the worst 0.424 ns against 0.32 (run S5), so the margin is doubled
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100

# Each hold buffer has the router route its nets again and legalise the die's rows over the whole
# die: with a margin of 10 ps the repair ran 45 minutes on 680 endpoints and had not ended (stack
# samples showed the router's overflow and congestion passes and the legaliser's grid set-up
# under the repair's parasitics update). With two router passes an update, a margin of 10 ps still
# ran over two hours on 788 endpoints on T14, in one thread. The clock-tree stage already repaired
# hold to 12 ps with placement parasitics, so this stage mends only what the routes' parasitics
# push below 3 ps; the incremental route after the repair shows what overflow is left, and the
# routed ECO takes the rest.
puts "hold repair from [clock format [clock seconds] -format %H:%M:%S]"
grt::set_congestion_iterations 2
repair_timing -hold -hold_margin 3 -max_buffer_percent 20
grt::set_congestion_iterations 50
puts "hold repair until [clock format [clock seconds] -format %H:%M:%S]"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair_timing.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $build/reports/5_1_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $build/reports/5_1_hold_fast.rpt
report_clock_skew -setup -digits 1 > $build/reports/5_1_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_1_electrical.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $build/reports/5_1_global_route_summary.rpt w]
foreach scene {slow fast} {
  foreach side {max min} {
    set scene_object [sta::find_scene $scene]
    puts $summary [format "%s wns %-4s %.1f ps   tns %.1f ps" [expr {$side eq "max" ? "setup" : "hold "}] $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]]
  }
}
set cells 0
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
puts $summary "cells           $cells"
puts $summary [format "cell area       %.1f um2" $cell_area]
puts $summary [format "hold buffers    %.1f um2 (%.2f %% of cell area)" $hold_area [expr {100.0 * $hold_area / $cell_area}]]
puts $summary "electrical      [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"
close $summary
puts [exec cat $build/reports/5_1_global_route_summary.rpt]

write_stage 5_1_global_route
