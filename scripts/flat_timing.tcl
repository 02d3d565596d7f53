# SETTINGS
foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_GROUP_NETLIST FLAT_GROUP_SPEF FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_GROUP_NETLIST FLAT_GROUP_SPEF} {
  if {![file readable $::env($name)]} {
    error "flat timing: $name $::env($name) can't be read"
  }
}

set processes {slow SS fast FF}
if {![dict exists $processes $corner]} {
  error "flat timing: corner $corner is neither slow nor fast"
}
set process [dict get $processes $corner]

# LIBERTY
# One corner a session, so that no view or latency mixes the slow and fast delays
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $library_dir/fakeregfile_64x64.lib
read_liberty $library_dir/fakeregfile_128x64.lib

# NETLISTS
# The bank group's netlist is read last, so its module replaces the top netlist's empty one
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_GROUP_NETLIST)
link_design squilla_wbx

set group_names {u_bank_group0 u_bank_group1 u_bank_group2 u_bank_group3}
foreach name $group_names {
  if {[llength [get_cells $name/*]] == 0} {
    error "flat timing: $name has no cells, so the bank group stayed a black box"
  }
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach name $group_names {
  read_spef -path $name $::env(FLAT_GROUP_SPEF)
}

# CONSTRAINTS
# The top's constraints alone: the bank groups' clocks and budgets come from the top's ports. The
# port budgets count from the mean clock arrival at the top's own registers, as in sign-off, where
# each bank group is one hard block. While the constraints are read, the registers inside the bank
# groups are left out of that measurement.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  lmap object [::sta::all_registers_flat {*}$args] {
    expr {[string match {u_bank_group[0-3]/*} [get_full_name $object]] ? [continue] : $object}
  }
}

# The scan inputs count from bank group 3's clock pin. In sign-off that is a leaf pin of the hard
# block, but here it is hierarchical and has no timing vertex, and OpenSTA crashes on it at the next
# timing update. The nearest leaf pins stand in, so that the flat result is never better than the
# pin's own. Minimum delays count from the top's driver of the net and maximum delays from the
# latest clock input behind the pin.
set references {}
rename ::set_input_delay ::set_input_delay_flat
proc ::set_input_delay {args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0 || ![get_property [lindex $args $at+1] is_hierarchical]} {
    return [::set_input_delay_flat {*}$args]
  }
  set pin [lindex $args $at+1]
  set name [get_full_name $pin]
  set min [expr {"-min" in $args}]
  if {$min == ("-max" in $args)} {
    error "flat timing: an input delay on hierarchical reference pin $name needs exactly one of -min and -max"
  }

  if {$min} {
    set side min
    set leaves [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  } else {
    set side max
    # OpenSTA crashes on an arrival query made before its first timing update
    sta::find_timing
    set ranked [lmap leaf [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
      list [get_property $leaf arrival_max_rise] $leaf
    }]
    set leaves [lmap entry [lrange [lsort -real -index 0 $ranked] end end] {lindex $entry 1}]
  }
  if {[llength $leaves] != 1 || [get_property [lindex $leaves 0] is_hierarchical]} {
    error "flat timing: no single leaf pin stands in for reference pin $name ($side delays)"
  }

  lappend ::references [list $name $side [get_full_name [lindex $leaves 0]]]
  lset args $at+1 [lindex $leaves 0]
  ::set_input_delay_flat {*}$args
}

read_sdc [file dirname [info script]]/../sdc/squilla_wbx.sdc
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
rename ::set_input_delay {}
rename ::set_input_delay_flat ::set_input_delay

# The register files inside the bank groups have a typical view only, as in the bank group's own constraints
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ANNOTATION
# A driver with no load has no wire to annotate: the tree builder's dummy loads (clkload*) and the
# unread AHB inputs. Every other unannotated driver fails the check.
set annotation_file [file rootname $report_file]_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_file
set annotation [exec cat $annotation_file]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "flat timing: no count of unannotated drivers in the annotation report"
}
set listed 0
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  incr listed
  # A port's net carries the port's name
  set pin [get_pins -quiet $name]
  if {[llength $pin] > 0} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] > 0} {
    set net [get_nets -quiet $name]
  } else {
    error "flat timing: unannotated driver $name is neither a pin nor a port"
  }
  if {[llength $net] == 0} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    lappend loaded $name
  }
}
if {$listed != $unannotated} {
  error "flat timing: the annotation report counts $unannotated unannotated drivers but lists $listed"
}
puts "annotation: $unannotated unannotated drivers, [llength $loaded] of them with loads"
if {[llength $loaded] > 0} {
  error "flat timing: [llength $loaded] loaded drivers have no parasitics, [lrange $loaded 0 2] among them"
}

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

set report [open $report_file w]
puts $report [format "mode %s corner %s" $mode $corner]
puts $report [format "setup wns %.1f ps tns %.1f ps" $setup $setup_total]
puts $report [format "hold wns %.1f ps tns %.1f ps" $hold $hold_total]
# The port budgets count from a top register near each clock's mean arrival
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts $report "budget reference $key"
}
foreach reference [lsort -unique $references] {
  lassign $reference name side leaf
  puts $report "reference pin $name, $side delays at $leaf"
}
close $report

report_checks -path_delay max -group_path_count 5 -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_file
puts [exec head -n 3 $report_file]

if {$setup < 0 || $hold < 0} {
  error "flat timing: $mode at $corner misses timing (setup $setup ps, hold $hold ps)"
}
