source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/fill.tcl
source $platform/liberty_suppressions.tcl

read_timing_views
read_db $build/5_1_global_route.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

# FILL
# Fill goes in before the router, so that it routes around the decaps' metal
filler_placement [fill_cells]
global_connect
check_placement -verbose

# DETAILED ROUTE
# The markers are written after every pass, so that a pass that stalls shows its rules and places
set_routing_resources
detailed_route \
  -output_drc $build/reports/5_route_drc.rpt \
  -drc_report_iter_step 1 \
  -save_guide_updates \
  -verbose 1

# ANTENNA
# The kit has no antenna rules, so this reports nothing; it runs to show that
check_antennas -report_file $build/reports/5_antenna.rpt

write_stage 5_route

# REPORTS
# Extraction comes after the database is written, since it drops the router's patches
# Extraction alone leaves the timer without parasitics, so they go through a SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/5_route.spef
read_spef $build/reports/5_route.spef
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $build/reports/5_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $build/reports/5_hold_fast.rpt
report_checks -path_delay min -scenes slow -digits 1 > $build/reports/5_hold_slow.rpt
report_checks -path_delay max -scenes fast -digits 1 > $build/reports/5_setup_fast.rpt
report_clock_skew -setup -digits 1 > $build/reports/5_skew.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The router's log gives the wire length ("Total wire length"); dbWire's length comes back as a
# pointer in this OpenROAD's Tcl interface, so it is not summed here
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
set violations [drc_count $build/reports/5_route_drc.rpt]
set summary [open $build/reports/5_route_summary.rpt w]
foreach scene {slow fast} {
  foreach side {max min} {
    set scene_object [sta::find_scene $scene]
    puts $summary [format "%s wns %-4s %.1f ps   tns %.1f ps" [expr {$side eq "max" ? "setup" : "hold "}] $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]]
  }
}
puts $summary "drc violations  $violations"
close $summary
puts [exec cat $build/reports/5_route_summary.rpt]
