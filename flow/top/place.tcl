source [file dirname [info script]]/load.tcl
source $platform/liberty_suppressions.tcl

read_timing_views
read_db $build/2_2_grid.odb
read_constraints
set_routing_resources

# BANK GROUP CLOCK PINS
# The bank group's views count its own clock tree into every arc, and the top's tree will balance
# the group's registers, not its clock pins, against the top's own registers. Until that tree
# exists, the pins are credited with the group's mean insertion delay at the slow corner. This is
# a wish for placement and repair only; the sign-off timing reads the built tree.
set file [open $views/wbx_bank_group_slow.insertion]
set insertion [string trim [read $file]]
close $file
set_clock_latency [expr {-$insertion}] [get_pins u_bank_group*/clk]
puts "bank group clock pins credited with $insertion ps"

# Setup is worst at the slow corner and hold at the fast one
set start [clock seconds]
proc report_stage {title} {
  puts "\n$title, [expr {[clock seconds] - $::start}] s"
  report_design_area
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# TIE CELLS
# One tie cell a load, next to it, so that no tie net runs far
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# PORT BUFFERS
# Every port drives or is driven by one buffer at the spine's edge, so the wire over a bank group
# has one strong driver and one small load.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# The spine holds its cells at a few percent, and its only congestion is where the buses cross the
# bank groups, which no placement moves, so the placer spends no passes on routability.
global_placement -density 0.55 -timing_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_stage "global placement"
write_db $build/3_1_global_place.odb

# REPAIR
# Slew, capacitance and fanout at both corners, then setup at the slow corner. Hold waits for the
# clock tree.
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100
report_stage "repair"

# LEGAL PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage "detailed placement"

# SUPPLIES
global_connect

# REPORTS
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $build/3_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $build/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/3_place_electrical.rpt
report_cell_usage -verbose -file $build/3_place_cells.rpt

write_stage 3_place
