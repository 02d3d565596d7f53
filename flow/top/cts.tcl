source [file dirname [info script]]/load.tcl
source $platform/liberty_suppressions.tcl

read_timing_views
read_db $build/3_stitch.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Kept modules join their cells' names with a slash, flattened ones with a dot
proc instances_under {module} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp "^$module\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# CLOCK ROOTS
# The six clock muxes and the shift clock divider stand in the middle of the die, west of the FP
# register files. The four bank groups' clock pins are then equally far from them, the top's tree
# grows from its centre, and the trunk from the clock pin on the south edge is common to the top
# and the bank groups.
set fp_west ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set fp_west [[$inst getBBox] xMin]
  }
}
if {$fp_west eq ""} {
  error "cts: no FP register file to stand the clock roots beside"
}
set root_x [expr {$fp_west - round(4.32 * $dbu)}]
set root_y [expr {[[$block getDieArea] yMax] / 2}]
set moved 0
foreach module {u_core_clock_mux u_ahb_clock_mux u_group_clock_mux[0-3] u_shift_clocks} {
  foreach inst [instances_under $module] {
    $inst setLocation $root_x $root_y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
detailed_placement
puts "cts: $moved clock mux and divider cells moved to [microns $root_x] [microns $root_y] um"

# REPEATERS
# A chain of buffers evenly spaced on the straight line from a net's driver to the middle of its
# loads. The tree builder skips nets with one sink and leaves the wire from a port to its first
# buffer bare, so the trunks and the bank groups' clock wires get their repeaters here.
proc lay_repeaters {net_name spacing prefix} {
  set net [$::block findNet $net_name]
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] -> x0 y0
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x1 0
  set y1 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [$iterm getAvgXY] -> x y
    incr x1 $x
    incr y1 $y
    incr loads
  }
  set x1 [expr {$x1 / $loads}]
  set y1 [expr {$y1 / $loads}]
  set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / ($spacing * $::dbu))}]
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / ($count + 1)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / ($count + 1)}]
    set buffer [insert_buffer -net $net_name -buffer_cell $::repeater -location [list [microns $x] [microns $y]] \
      -buffer_name ${prefix}_$i]
    set net_name [[[[$::block findInst [get_full_name $buffer]] findITerm Y] getNet] getName]
  }
  return $count
}

set repeater BUFx12_ASAP7_75t_L
set repeaters 0
foreach port {core_clk hclk scan_clk tck} {
  incr repeaters [lay_repeaters $port 50.0 ${port}_trunk]
}

detailed_placement
puts "cts: $repeaters trunk repeaters"

# TREE CONSTRAINTS
# The flow SDC puts core_clk and the shift clocks on the same mux outputs, and the tree builder
# stops on a net that two clocks reach (CTS-0114). The trees are built for the functional clocks
# and the TAP clock alone; the shift phases reach the same trees through the muxes.
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name hclk -period 2000 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# The platform's clock wire figure is an average over layers; the trees are routed on M5 and up
set_wire_rc -clock -layer M5
set_dont_use $excluded_cells

# MACRO CLOCK PINS
# The tree builder would give the register files a tree of their own, clocked well apart from
# the flops that feed them, so their clock pins leave the net until the register tree stands
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      error "cts: [$inst getName]/$pin is not connected"
    }
    $iterm disconnect
  }
  lappend macros $inst
}

# CLOCK TREES
set_routing_resources
# Low-Vt buffers, as for the flops: the registers' tree is the longest clock path of the design
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# GROUP MUX INPUTS
# The tree builder pads the group muxes' inputs to the latency of the top's tree with a delay
# chain on the trunk, which lies outside the common clock path and costs both setup and hold
# through OCV. The muxes go back onto the trunk and the chain is removed, before any parasitics
# are estimated for its nets.
proc mux_input {mux} {
  foreach inst [instances_under $mux] {
    set iterm [$inst findITerm A1]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "cts: no clock input on $mux"
}

set trunk [[mux_input u_core_clock_mux] getNet]
set removed 0
foreach group {0 1 2 3} {
  set iterm [mux_input u_group_clock_mux$group]
  set net [$iterm getNet]
  if {$net eq $trunk} continue
  $iterm disconnect
  $iterm connect $trunk
  while {$net ne $trunk && [llength [$net getITerms]] == 1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set input [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
puts "cts: $removed delay buffers of the tree builder removed from the group muxes' inputs"

# The muxes are small cells, so each drives its tree through a buffer of its own. The tree
# builder skips a net that already has a buffer, so these come after it.
foreach {net_name prefix} {clk core_clock_root ahb_clk ahb_clock_root} {
  set driver [driver_of [$block findNet $net_name]]
  lassign [$driver getAvgXY] -> x y
  insert_buffer -net $net_name -buffer_cell $repeater -location [list [microns $x] [microns $y]] -buffer_name $prefix
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REGISTER ARRIVALS
# Mean arrival of the rising clock at the top's own core-clock registers, slow corner
proc core_registers {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string first u_ahb_regs. [$inst getName]] == 0} continue
    lappend found "[$inst getName]/CLK"
  }
  return $found
}

proc mean_arrival {pins side} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [sta::find_pin $pin] arrival_${side}_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set core_pins [core_registers]
set mean_latency [mean_arrival $core_pins max]

# BANK GROUP CLOCKS
# A bank group's registers see its clock pin plus its own tree, which its views give. Each
# group's clock wire gets repeaters, and delay buffers at its clock pin until its registers are
# balanced against the top's at the fast corner, where the hold of the group inputs binds. The group tree is of regular
# Vt and the top's of low Vt, so the groups come out a little early at the slow corner.

foreach group {0 1 2 3} {
  incr repeaters [lay_repeaters [[[[$block findInst u_bank_group$group] findITerm clk] getNet] getName] 50.0 \
    group_clock_repeater_$group]
}
estimate_parasitics -placement

proc insertion {corner} {
  set file [open $::views/wbx_bank_group_$corner.insertion]
  set value [string trim [read $file]]
  close $file
  return $value
}
set slow_insertion [insertion slow]
set fast_insertion [insertion fast]
set tolerance 10.0

# Slow corner from the late arrivals, fast corner from the early ones; no derate is set yet
proc group_arrival {group side} {
  set insertion [expr {$side eq "max" ? $::slow_insertion : $::fast_insertion}]
  return [expr {[get_property [get_pins u_bank_group$group/clk] arrival_${side}_rise] + $insertion}]
}

# Delay buffers go between a mux and the buffer that drives its tree. The platform bars the delay
# cells, so small regular-Vt buffers serve.
set delay_cell BUFx2_ASAP7_75t_R

proc delay_root {net_name target pins side prefix} {
  set count 0
  while {[mean_arrival $pins $side] < $target - $::tolerance} {
    if {$count >= 60} {
      error "cts: 60 delay buffers at $net_name leave its registers early"
    }
    lassign [[driver_of [$::block findNet $net_name]] getAvgXY] -> x y
    insert_buffer -net $net_name -buffer_cell $::delay_cell -location [list [microns $x] [microns $y]] \
      -buffer_name ${prefix}_$count
    incr count
    estimate_parasitics -placement
  }
  return $count
}

set root_buffers [delay_root clk [tcl::mathfunc::max {*}[lmap group {0 1 2 3} { group_arrival $group min }]] \
  $core_pins min core_clock_delay]
set fast_mean [mean_arrival $core_pins min]

set group_buffers 0
foreach group {0 1 2 3} {
  set pin [get_pins u_bank_group$group/clk]
  set count 0
  while {[group_arrival $group min] < $fast_mean - 2 * $tolerance} {
    if {$count >= 60} {
      error "cts: 60 delay buffers in front of u_bank_group$group leave its registers early"
    }
    lassign [[[$block findInst u_bank_group$group] findITerm clk] getAvgXY] -> x y
    insert_buffer -load_pins $pin -buffer_cell $delay_cell -location [list [microns $x] [microns $y]] \
      -buffer_name group_clock_delay_${group}_$count
    incr count
    incr group_buffers
    estimate_parasitics -placement
  }
}
set mean_latency [mean_arrival $core_pins max]
set fast_mean [mean_arrival $core_pins min]
puts [format "cts: core registers %.1f ps slow, %.1f ps fast; bank group registers slow %s, fast %s ps" \
  $mean_latency $fast_mean [lmap group {0 1 2 3} { format %.1f [group_arrival $group max] }] \
  [lmap group {0 1 2 3} { format %.1f [group_arrival $group min] }]]
puts "cts: $root_buffers root and $group_buffers group delay buffers"

# AHB CLOCK
# In shift mode the AHB and core registers both take shift_clk0, and the AHB registers' short
# tree would clock them far ahead of the core registers they exchange data with. Their tree
# starts later by as much.
set ahb_pins {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string first u_ahb_regs. [$inst getName]] == 0} {
    lappend ahb_pins "[$inst getName]/CLK"
  }
}
set ahb_buffers [delay_root ahb_clk $mean_latency $ahb_pins max ahb_clock_delay]
puts [format "cts: AHB registers %.1f ps with %d delay buffers" [mean_arrival $ahb_pins max] $ahb_buffers]

# REGISTER FILE CLOCKS
# Each register file gets a buffer of its own at each clock pin, fed from the ungated core tree
# where the clock arrives early enough that the macro's clock leads the registers' mean arrival
# by about 40 ps at the slow corner, counting some 60 ps for the buffer and its wire. The early clock leaves the macro's 50 ps hold to the paths
# into it and costs the write path, which has time to spare.
set root_net [$block findNet clk]
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]

proc ungated {net} {
  while {$net ne $::root_net} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set target [expr {$mean_latency - 40.0}]
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || ![ungated $net]} continue
  set arrival [get_property [sta::find_pin "[[$driver getInst] getName]/Y"] arrival_max_rise]
  if {$arrival >= $target - 75.0 && $arrival <= $target - 45.0} {
    lappend taps [list $net [$driver getInst] $arrival]
  }
}
if {![llength $taps]} {
  error "cts: no net of the ungated core tree arrives between [expr {$target - 75.0}] and [expr {$target - 45.0}] ps"
}

foreach macro $macros {
  regexp {g_fp_bank\\?\[(\d)} [$macro getName] -> bank
  foreach pin {rclk wclk} {
    lassign [[$macro findITerm $pin] getAvgXY] -> x y
    set best ""
    foreach tap $taps {
      lassign $tap net driver arrival
      lassign [[$driver findITerm Y] getAvgXY] -> driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance $arrival]
      }
    }
    lassign $best tap_net distance arrival

    # One buffer a pin: each clock pin loads 25 fF, and the clock slew limit is 60 ps
    set buffer [odb::dbInst_create $block $buffer_master fp_macro_${pin}_buffer_$bank]
    set box [$macro getBBox]
    $buffer setLocation [expr {[$box xMin] - round(2.7 * $dbu) - [$buffer_master getWidth]}] \
      [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set macro_clock [odb::dbNet_create $block fp_macro_${pin}_$bank]
    $macro_clock setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $macro_clock
    [$macro findITerm $pin] connect $macro_clock
    puts [format "cts: %s/%s on %s (%.1f ps, driver %.1f um away), registers' mean %.1f ps" [$macro getName] $pin \
      [$tap_net getName] $arrival [microns $distance] $mean_latency]
  }
}

# LEGALIZATION
estimate_parasitics -placement
detailed_placement

# ARRIVALS BY CLOCK
# Own report from the trees alone, before the SDC adds the shift clocks to the same pins
# A register behind an inverted clock sees the rising clock half a period late; it is counted
# apart, since the falling edge clocks it
proc arrival_line {label pins scene_name side offset} {
  set values {}
  set inverted 0
  foreach pin $pins {
    set value [expr {[get_property [sta::find_pin $pin] arrival_${side}_rise] + $offset}]
    if {$value > 5000.0} {
      incr inverted
    } else {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return [format "%-26s %-5s no sinks" $label $scene_name]
  }
  set values [lsort -real $values]
  set sum [tcl::mathop::+ {*}$values]
  set line [format "%-26s %-5s %5d sinks  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f ps" $label $scene_name \
    [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
  if {$inverted} {
    append line ", $inverted on the falling edge"
  }
  return $line
}

proc sink_groups {} {
  set ahb {}
  set tap {}
  set gates {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [string first u_ahb_regs. $name] == 0} {
      lappend ahb $name/CLK
    } elseif {[string first u_tap. $name] == 0 && [regexp {^DFF} $master]} {
      lappend tap $name/CLK
    } elseif {[string match ICG* $master] && [string first u_shift_clocks. $name] != 0} {
      lappend gates $name/CLK
    }
  }
  set macro_pins {}
  foreach macro $::macros {
    lappend macro_pins "[$macro getName]/rclk" "[$macro getName]/wclk"
  }
  return [list "core_clk registers" [core_registers] "core_clk clock gates" $gates "core_clk FP macros" $macro_pins \
    "hclk registers" $ahb "tck registers" $tap]
}

proc write_arrivals {file_name title} {
  set file [open $file_name a]
  puts $file "$title"
  foreach {scene_name side} {slow max fast min} {
    set file_insertion [open $::views/wbx_bank_group_$scene_name.insertion]
    set insertion [string trim [read $file_insertion]]
    close $file_insertion
    foreach {label pins} [sink_groups] {
      puts $file [arrival_line $label $pins $scene_name $side 0.0]
    }
    foreach group {0 1 2 3} {
      puts $file [arrival_line "u_bank_group$group registers" [list u_bank_group$group/clk] $scene_name $side \
        $insertion]
    }
  }
  close $file
}

estimate_parasitics -placement
file delete $build/reports/4_clock_arrivals.rpt
write_arrivals $build/reports/4_clock_arrivals.rpt "after the tree, before repair"

# PROPAGATED CLOCKS
# Port budgets now count from the registers' mean clock arrival
delete_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_clock_skew -setup -digits 1 > $build/reports/4_skew_before_repair.rpt
report_checks -path_delay max -scenes slow -digits 1 > $build/reports/4_setup_before_repair.rpt
report_checks -path_delay min -scenes fast -digits 1 -format full_clock_expanded \
  > $build/reports/4_hold_before_repair.rpt
report_checks -path_delay min -scenes fast -digits 1 -format full_clock_expanded -group_path_count 5 \
  -through [get_pins u_bank_group*/wb_*] >> $build/reports/4_hold_before_repair.rpt

# CLOCK LEAF SLEW
# A register at the far end of a long leaf wire sees a slow clock edge, which sign-off limits at the
# typical corner. Such pins get a buffer beside them, one for each net, before any repair. The limit
# here is at the slow corner, whose clock slews run about a third above the typical ones.
set clock_slew_limit 60
set far_pins {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_limit} continue
  puts [format "cts: clock pin %s at %.1f ps slew" [get_full_name $pin] $slew]
  dict lappend far_pins [get_full_name [get_nets -of_objects $pin]] $pin
}
set leaf_buffers 0
dict for {net pins} $far_pins {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $pins]) / $dbu}]
    set y [expr {$y + $pin_y / double([llength $pins]) / $dbu}]
  }
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net -load_pins [lmap pin $pins {get_full_name $pin}] \
    -location [list $x $y] -buffer_name clock_leaf_buffer$leaf_buffers -net_name clock_leaf_net$leaf_buffers
  incr leaf_buffers
}
detailed_placement
estimate_parasitics -placement
puts "cts: $leaf_buffers clock leaf buffers"

# TIMING REPAIR
# The hold margin covers the step from placement estimates to routed and extracted wires. On T13
# the clock arrivals moved by up to 39 ps from their placement estimates, a scan hop lost 30 ps of
# hold at the fast corner and 154 endpoints missed there. A margin of 30 ps asked for more than
# 6,812 buffers (RSZ-0060, trial T14a), about 14% of the cell area, so hold is repaired to 12 ps
# here, to 3 ps again at global route, and the routed ECO takes the few that routing moves further.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 12 -max_buffer_percent 20
repair_timing -setup -setup_margin 5

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $build/reports/4_skew.rpt
report_clock_skew -hold -digits 1 >> $build/reports/4_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $build/reports/4_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $build/reports/4_hold_fast.rpt
report_checks -path_delay min -scenes slow -digits 1 > $build/reports/4_hold_slow.rpt
report_checks -path_delay max -scenes fast -digits 1 > $build/reports/4_setup_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/4_electrical.rpt

proc write_summary {file_name} {
  set summary [open $file_name w]
  set hold_cells 0
  set hold_area 0.0
  set cell_area 0.0
  set cells 0
  set clock_buffers 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match clkbuf* [$inst getName]]} {
      incr clock_buffers
    }
  }
  foreach scene {slow fast} {
    foreach side {max min} {
      set scene_object [sta::find_scene $scene]
      puts $summary [format "%s wns %-4s %.1f ps   tns %.1f ps" [expr {$side eq "max" ? "setup" : "hold "}] $scene \
        [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]]
    }
  }
  puts $summary "cells           $cells"
  puts $summary "clock buffers   $clock_buffers"
  puts $summary [format "cell area       %.1f um2" $cell_area]
  puts $summary [format "hold buffers    %d, %.1f um2 (%.2f %% of cell area)" $hold_cells $hold_area \
    [expr {100.0 * $hold_area / $cell_area}]]
  puts $summary "electrical      [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout"
  close $summary
  puts [exec cat $file_name]
}
write_summary $build/reports/4_cts_summary.rpt

write_stage 4_cts
