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

# The setup repair can add buffers, which are legalised and routed before the hold top-up
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair_timing.rpt

# HOLD TOP-UP
# The clock-tree stage repaired hold to 12 ps on placement estimates; the routes' parasitics take
# some of that back (T15: worst -4.5 ps on 337 endpoints after the slew repair above). The
# resizer's own hold repair re-routes and re-legalises the die after every buffer it adds on
# global-route parasitics: on T14 and T15 it ran over two hours in one thread and did not end.
# Here each endpoint under the margin gets one delay buffer in front of its pin, all of them in one
# batch, then one legalisation and one incremental route, and the parasitics are read again. An
# endpoint takes a buffer only where its setup slack can pay for it. The loop ends when no
# endpoint is under the margin, or after three batches.
set hold_target 3.0
set hold_setup_reserve 40.0
set hold_cell BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_added 0
proc hold_endpoints {target} {
  set found {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $target -sort_by_slack] {
    lappend found [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  return $found
}
puts "hold top-up from [clock format [clock seconds] -format %H:%M:%S]"
for {set batch 1} {$batch <= 3} {incr batch} {
  set endpoints [hold_endpoints $hold_target]
  puts [format "hold top-up batch %d: %d endpoints under %.1f ps%s" $batch [llength $endpoints] $hold_target \
    [expr {[llength $endpoints] ? [format ", worst %.1f ps" [lindex $endpoints 0 1]] : ""}]]
  if {![llength $endpoints]} break
  global_route -start_incremental
  set inserted 0
  set skipped 0
  foreach endpoint $endpoints {
    lassign $endpoint pin slack
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      # An output port: its driver's budget, not a buffer at the top, answers it
      incr skipped
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < $hold_setup_reserve} {
      puts [format "hold top-up: %s keeps %.1f ps hold, setup slack %.1f ps" $name $slack $setup]
      incr skipped
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    lassign [$db_pin getAvgXY] -> x y
    insert_buffer -load_pins $pin -buffer_cell $hold_cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_gr_${hold_added} -net_name hold_gr_net_${hold_added}
    incr hold_added
    incr inserted
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_hold_$batch.rpt
  estimate_parasitics -global_routing
  puts "hold top-up batch $batch: $inserted buffers, $skipped endpoints left"
  if {!$inserted} break
}
puts "hold top-up until [clock format [clock seconds] -format %H:%M:%S], $hold_added buffers"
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
