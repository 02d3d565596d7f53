source [file dirname [info script]]/libraries.tcl
set build_dir $::env(BANK_GROUP_BUILD)
set report_dir $build_dir/reports

read_db $build_dir/5_1_global_route.odb

# CONSTRAINTS
set ::SIGNOFF_MODE flow
set ::clock_tree_built 1
read_sdc $::env(BANK_GROUP_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# FILL
# Fill goes in before the router, so that it routes around the decaps' metal
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# DETAILED ROUTE
set_routing_layers -signal M2-M6 -clock M4-M6
# The markers are written after every pass, so that a pass that stalls shows its rules
detailed_route \
  -output_drc $report_dir/5_route_drc.rpt \
  -drc_report_iter_step 1 \
  -save_guide_updates \
  -verbose 1

# ANTENNA
# The kit has no antenna rules, so this reports nothing; it runs to show that
check_antennas -report_file $report_dir/5_antenna.rpt

write_db $build_dir/5_route.odb

# RESERVED BANDS
source [file dirname [info script]]/bands.tcl
set block [ord::get_db_block]
write_def $build_dir/5_route.def
set half_width [expr {[[[ord::get_db_tech] findLayer M6] getWidth] / 2}]
set intruders [band_wires $build_dir/5_route.def [m6_bands $block] $half_width]
foreach intruder $intruders {
  puts "band intruder: $intruder"
}
if {[llength $intruders] > 0} {
  file rename -force $build_dir/5_route.odb $build_dir/5_route_failed.odb
  error "route: [llength $intruders] signal wires in the reserved M6 bands"
}

# REPORTS
# Extraction comes after the database is written, since it drops the router's patches
# Extraction alone leaves the timer without parasitics, so they go through a SPEF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/5_route.spef
read_spef $report_dir/5_route.spef
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $report_dir/5_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $report_dir/5_hold_fast.rpt
report_checks -path_delay min -scenes slow -digits 1 > $report_dir/5_hold_slow.rpt
report_checks -path_delay max -scenes fast -digits 1 > $report_dir/5_setup_fast.rpt
report_clock_skew -setup -digits 1 > $report_dir/5_skew.rpt

set summary [open $report_dir/5_route_summary.rpt w]
foreach scene {slow fast} {
  foreach side {max min} {
    set scene_object [sta::find_scene $scene]
    puts $summary [format "%s wns %-4s %.1f ps   tns %.1f ps" [expr {$side eq "max" ? "setup" : "hold "}] $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]]
  }
}
puts $summary "M6 band wires   [llength $intruders]"
close $summary
puts [exec cat $report_dir/5_route_summary.rpt]
