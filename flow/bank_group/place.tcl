source [file dirname [info script]]/libraries.tcl
set build_dir $::env(BANK_GROUP_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/2_scan.odb

# CONSTRAINTS
set ::SIGNOFF_MODE flow
read_sdc $::env(BANK_GROUP_SDC)
source $platform_dir/setRC.tcl
# Scan flops came in by the swap, so their sizes are free for repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}

check_setup -verbose > $report_dir/3_check_setup.rpt

# GLOBAL PLACEMENT
set_global_routing_layer_adjustment M2-M6 0.25
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# The detailed placer takes a partial blockage as a full one, so the half-density strips in
# front of the macros turn soft once global placement has left them half empty
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

# PORT BUFFERS
# Every switching port meets a buffer, so that the block's pins see one known load and driver
buffer_ports

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
write_db $build_dir/3_1_global_place.odb

# TIMING REPAIR
# The setup margin stands for the clock skew that the ideal clock leaves out
repair_timing -setup -setup_margin 30 -repair_tns 100
repair_timing -hold -hold_margin 5

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $report_dir/3_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $report_dir/3_hold_fast.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set cells 0
set scan_ties 0
set flavour_counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_scan_tie [$inst getName]]} {
    incr scan_ties
  }
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr flavour_counts $flavour
}

set summary [open $report_dir/3_place_summary.rpt w]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts $summary [format "setup wns slow  %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $summary [format "setup tns slow  %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $summary [format "hold wns fast   %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
puts $summary [format "hold tns fast   %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
puts $summary [format "utilization     %.1f %%" [expr {100.0 * $cell_area / $core_area}]]
puts $summary "cells           $cells"
puts $summary "scan tie cells  $scan_ties"
dict for {flavour count} $flavour_counts {
  puts $summary [format "cells %-9s %d (%.1f %%)" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $summary
puts [exec cat $report_dir/3_place_summary.rpt]
report_cell_usage -file $report_dir/3_cell_usage.rpt

write_db $build_dir/3_place.odb

# PICTURE
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/3_place.png
