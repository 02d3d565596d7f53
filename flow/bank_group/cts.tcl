source [file dirname [info script]]/libraries.tcl
set build_dir $::env(BANK_GROUP_BUILD)
set report_dir $build_dir/reports

read_db $build_dir/3_stitch.odb

# CONSTRAINTS
# The flow mode puts the shift clock on the same port, and the tree builder stops on two clocks
# on one pin (CTS-0114), so the tree is built for the core clock alone and the SDC follows it
create_clock -name core_clk -period 1111 [get_ports clk]
source $platform_dir/setRC.tcl
# The platform's clock wire figure is an average over layers; the tree is routed on M5
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The tree builder would give the register files a tree of their own, clocked well apart from
# the flops that feed them, so their clock pins leave the net until the register tree stands
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      error "cts: [$inst getName]/$pin is not connected"
    }
    $iterm disconnect
  }
  lappend macros $inst
}

# CLOCK TREE
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable \
  -repair_clock_nets

# REGISTER FILE CLOCKS
# Each register file gets a buffer of its own at its clock pins, fed from the free register tree
# where the clock arrives early enough that the buffer's output leads the flops' mean arrival by
# about 40 ps at the slow corner. The early clock leaves the macro's 50 ps hold to the paths into it,
# and costs only the read path, which has over 500 ps to spare.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc ungated {net} {
  set clock_net [[$::block findBTerm clk] getNet]
  while {$net ne $clock_net} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set latency_sum 0.0
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set latency_sum [expr {$latency_sum + [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]}]
  incr flop_count
}
set mean_latency [expr {$latency_sum / $flop_count}]
set target [expr {$mean_latency - 40.0}]

set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || ![ungated $net]} continue
  set arrival [get_property [sta::find_pin "[[$driver getInst] getName]/Y"] arrival_max_rise]
  if {$arrival >= $target - 45.0 && $arrival <= $target - 15.0} {
    lappend taps [list $net [$driver getInst] $arrival]
  }
}
if {![llength $taps]} {
  error "cts: no net of the free register tree arrives between [expr {$target - 45.0}] and [expr {$target - 15.0}] ps"
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
foreach macro $macros {
  lassign [[$macro findITerm rclk] getAvgXY] found x y
  set best ""
  foreach tap $taps {
    lassign $tap net driver arrival
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance $arrival]
    }
  }
  lassign $best tap_net distance arrival
  regexp {g_bank\\?\[(\d)} [$macro getName] -> bank
  # One buffer a pin: each clock pin loads 25 fF, and the clock slew limit is 60 ps
  foreach pin {rclk wclk} {
    set buffer [odb::dbInst_create $block $buffer_master macro_${pin}_buffer_$bank]
    $buffer setLocation [expr {[[$macro getBBox] xMax] + round(1.08 * $dbu)}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set macro_clock [odb::dbNet_create $block macro_${pin}_$bank]
    $macro_clock setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $macro_clock
    [$macro findITerm $pin] connect $macro_clock
  }
  puts [format "%s: clock buffer on %s (%.1f ps, driver %.1f um away), flops' mean %.1f ps" [$macro getName] \
    [$tap_net getName] $arrival [expr {double($distance) / $dbu}] $mean_latency]
}

# LEGALIZATION
estimate_parasitics -placement
detailed_placement

# PROPAGATED CLOCK
# Port budgets now count from the registers' mean clock arrival
estimate_parasitics -placement
set ::SIGNOFF_MODE flow
set ::clock_tree_built 1
read_sdc $::env(BANK_GROUP_SDC)
estimate_parasitics -placement

report_clock_skew -setup -digits 1 > $report_dir/4_skew_before_repair.rpt
report_checks -path_delay max -scenes slow -digits 1 > $report_dir/4_setup_before_repair.rpt
report_checks -path_delay min -scenes fast -digits 1 > $report_dir/4_hold_before_repair.rpt

# TIMING REPAIR
# The hold margin covers the few picoseconds that flat timing at the top loses against this block
# alone, and the step from placement estimates to extracted wires
repair_design
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 12 -max_buffer_percent 20
repair_timing -setup -setup_margin 5

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $report_dir/4_skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/4_skew.rpt
report_clock_latency -digits 1 > $report_dir/4_latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $report_dir/4_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $report_dir/4_hold_fast.rpt
report_checks -path_delay min -scenes slow -digits 1 > $report_dir/4_hold_slow.rpt
report_checks -path_delay max -scenes fast -digits 1 > $report_dir/4_setup_fast.rpt

set summary [open $report_dir/4_cts_summary.rpt w]
set hold_cells 0
set hold_area 0.0
set cell_area 0.0
set cells 0
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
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
set latency_sum 0.0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set latency_sum [expr {$latency_sum + [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]}]
  }
}
puts $summary [format "flop latency    %.1f ps mean, slow" [expr {$latency_sum / $flop_count}]]
foreach macro $macros {
  puts $summary [format "macro latency   %.1f ps slow, %.1f ps fast  %s" \
    [get_property [sta::find_pin "[$macro getName]/rclk"] arrival_max_rise] \
    [get_property [sta::find_pin "[$macro getName]/rclk"] arrival_min_rise] [$macro getName]]
}
puts $summary "cells           $cells"
puts $summary "clock buffers   $clock_buffers"
puts $summary [format "cell area       %.1f um2" $cell_area]
puts $summary [format "hold buffers    %d, %.1f um2 (%.2f %% of cell area)" $hold_cells $hold_area \
  [expr {100.0 * $hold_area / $cell_area}]]
close $summary
puts [exec cat $report_dir/4_cts_summary.rpt]

write_db $build_dir/4_cts.odb
