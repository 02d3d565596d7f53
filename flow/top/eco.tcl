source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/fill.tcl
source $platform/liberty_suppressions.tcl

read_timing_views
read_db $build/5_route.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc slacks {} {
  set result {}
  foreach scene {slow fast} {
    foreach side {max min} {
      lappend result [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    }
  }
  return $result
}

# sta::max_fanout_violation_count crashed (signal 11 in CheckFanouts) on the extracted routed top, as
# on the bank group, so the violators are counted from the report instead, for slew and
# capacitance; fanout is left to sign-off's electrical check
proc electrical_violations {} {
  set report_file $::build/reports/6_electrical_violators.rpt
  report_check_types -max_slew -max_capacitance -violators > $report_file
  set file [open $report_file]
  set count [regexp -all {VIOLATED} [read $file]]
  close $file
  return $count
}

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

# ROUTED TIMING
# Parasitics come from the routing stage's SPEF. Extraction in this session would re-encode every
# wire and drop the router's patches from the database that this stage writes.
read_spef $build/reports/5_route.spef
set before [slacks]
set electrical [electrical_violations]
puts [format "routed: setup slow %.1f, hold slow %.1f, setup fast %.1f, hold fast %.1f ps, %d electrical" \
  {*}$before $electrical]
report_checks -path_delay max -scenes slow -digits 1 > $build/reports/6_setup_before_eco.rpt
report_checks -path_delay min -scenes fast -digits 1 > $build/reports/6_hold_before_eco.rpt
report_checks -path_delay min -scenes slow -digits 1 > $build/reports/6_hold_slow_before_eco.rpt

proc connections {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

# The router writes its access points back for every instance, and crashed in
# dbITerm::setAccessPoint on the catalog left by the routing stage (run T13), so the catalog goes
# and the router finds every pin's access anew
proc clear_pin_access {} {
  set block [ord::get_db_block]
  set masters {}
  set slots 1
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
    $inst setPinAccessIdx -1
  }
  foreach master [dict values $masters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set slot 0} {$slot < $slots} {incr slot} {
          $mpin clearPinAccess $slot
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

# THRESHOLD SWAP
# The cells' three threshold flavors (R, L, SL, slowest first) share one footprint and one set of
# pin shapes, so a swap keeps every wire as routed and needs no routing. A setup miss takes a faster
# flavor on a cell of its path where hold allows it. A hold miss takes a slower
# flavor on a cell of its path, the launching register first, where that cell's setup slack can
# pay for it; a driver near the slew limit takes a faster flavor. Each swap is read again on the
# timer and undone if it costs setup under the reserve or drives a slew over the margin.
set flavor_order {R L SL}
set swap_hold_target 5.0
set swap_setup_reserve 40.0
# The libraries' max_transition is 320 ps; a driver over 95% of it takes a faster flavor
set slew_limit 320.0
set slew_margin 0.95

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [lsort $boxes]]
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

# The master of the same cell one flavor slower (-1) or faster (+1), if it exists and matches
proc flavor_twin {master_name step} {
  global flavor_order
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavor]} {
    return ""
  }
  set index [expr {[lsearch $flavor_order $flavor] + $step}]
  if {$index < 0 || $index >= [llength $flavor_order]} {
    return ""
  }
  set db [ord::get_db]
  set twin [$db findMaster $stem[lindex $flavor_order $index]]
  if {$twin eq "NULL" || [pin_shapes $twin] ne [pin_shapes [$db findMaster $master_name]]} {
    return ""
  }
  return [$twin getName]
}

proc output_pins {cell} {
  get_pins -of_objects $cell -filter "direction == output"
}

proc worst_output {cell property} {
  set worst ""
  foreach pin [output_pins $cell] {
    set value [get_property $pin $property]
    if {$worst eq "" || ($property eq "slew_max" ? $value > $worst : $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

set swaps {}
proc swap {cell twin reason} {
  global swaps
  set old [get_property $cell ref_name]
  replace_cell $cell $twin
  lappend swaps [list [get_full_name $cell] $old $twin $reason]
}
proc unswap {cell} {
  global swaps
  lassign [lindex $swaps end] name old
  replace_cell $cell $old
  set swaps [lrange $swaps 0 end-1]
}

if {$::env(TOP_ECO_REPAIR)} {
  # Setup. A miss takes a faster flavor on the capturing register first and then on the cells of its
  # path, from the endpoint back, where every path through the cell keeps the hold target. A swap
  # that does not raise the endpoint's slack is undone.
  set swap_setup_target 3.0
  set setup_paths {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $swap_setup_target -sort_by_slack] {
    set endpoint [get_property $path_end endpoint]
    if {[$endpoint is_top_level_port]} continue
    set cells [list [get_full_name [get_cells -of_objects $endpoint]]]
    foreach point [lreverse [get_property $path_end points]] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    lappend setup_paths [list [get_full_name $endpoint] $cells]
  }
  foreach setup_path $setup_paths {
    lassign $setup_path endpoint_name cells
    foreach name $cells {
      set endpoint [get_pins $endpoint_name]
      set before [get_property $endpoint slack_max]
      if {$before >= $swap_setup_target} break
      set cell [get_cells $name]
      set twin [flavor_twin [get_property $cell ref_name] 1]
      if {$twin eq ""} continue
      swap $cell $twin "setup $endpoint_name"
      if {[get_property $endpoint slack_max] <= $before || [get_property $endpoint slack_min] < $swap_hold_target
          || [worst_output $cell slack_min] < $swap_hold_target} {
        unswap $cell
      }
    }
    puts [format "eco: setup %s %.1f ps after swaps" $endpoint_name [get_property [get_pins $endpoint_name] slack_max]]
  }

  # Hold. Endpoints and their paths are read first, since path ends go stale with the netlist.
  set hold_paths {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $swap_hold_target -sort_by_slack] {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    lappend hold_paths [list [get_full_name [get_property $path_end endpoint]] $cells]
  }
  foreach hold_path $hold_paths {
    lassign $hold_path endpoint_name cells
    foreach name $cells {
      set endpoint [get_pins $endpoint_name]
      if {[get_property $endpoint slack_min] >= $swap_hold_target} break
      set cell [get_cells $name]
      set twin [flavor_twin [get_property $cell ref_name] -1]
      if {$twin eq "" || [worst_output $cell slack_max] < $swap_setup_reserve} continue
      swap $cell $twin "hold $endpoint_name"
      if {[worst_output $cell slack_max] < $swap_setup_reserve
          || [worst_output $cell slew_max] > $slew_margin * $slew_limit} {
        unswap $cell
      }
    }
    puts [format "eco: hold %s %.1f ps after swaps" $endpoint_name [get_property [get_pins $endpoint_name] slack_min]]
  }

  # Slew
  foreach pin [get_pins -filter "direction == output" */*] {
    if {[get_property $pin slew_max] <= $slew_margin * $slew_limit} continue
    set cell [get_cells -of_objects $pin]
    set before_slew [get_property $pin slew_max]
    set twin [flavor_twin [get_property $cell ref_name] 1]
    if {$twin ne ""} {
      swap $cell $twin [format "slew %s %.1f ps" [get_full_name $pin] $before_slew]
    }
    puts [format "eco: slew %s %.1f ps, %.1f ps after" [get_full_name $pin] $before_slew [get_property $pin slew_max]]
  }

  # A long wire can leave its far loads over the limit while its driver's own pin is under the margin
  # (T20: 19 inputs at 321 to 334 ps on one BUFx10 net), so the driver of each load that the report
  # names takes a faster flavor. The report holds each pin to its own library's limit.
  report_check_types -max_slew -violators > $build/reports/6_slew_before_swaps.rpt
  set report_file [open $build/reports/6_slew_before_swaps.rpt]
  set slow_loads [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} [read $report_file]]
  close $report_file
  foreach {line name} $slow_loads {
    set pin [get_pins $name]
    if {[sta::pin_direction $pin] ne "input"} continue
    set before_slew [get_property $pin slew_max]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set twin [flavor_twin [get_property $cell ref_name] 1]
      if {$twin ne ""} {
        swap $cell $twin [format "slew %s %.1f ps" $name $before_slew]
      }
    }
    puts [format "eco: slew %s %.1f ps, %.1f ps after" $name $before_slew [get_property $pin slew_max]]
  }

  set swap_file [open $build/reports/6_eco_swaps.rpt w]
  puts $swap_file "# instance  from  to  reason"
  foreach entry $swaps {
    puts $swap_file [join $entry "  "]
  }
  close $swap_file
  puts "eco: [llength $swaps] threshold swaps"

  # After the swaps the timer read setup at -2.8 ns on T16, where the extraction of the same wires
  # read +56.6 ps, so the routed parasitics, still exact for unchanged wires, are read again
  read_spef $build/reports/5_route.spef
}
set swapped [slacks]
set swapped_electrical [electrical_violations]
puts [format "swapped: setup slow %.1f, hold slow %.1f, setup fast %.1f, hold fast %.1f ps, %d electrical" \
  {*}$swapped $swapped_electrical]

# REPAIR
# Hold, slew and clock slew are mended on the routed database from its extracted parasitics.
# Unchanged cells stay where they are, only the nets whose pins changed or moved lose their wires,
# and the incremental global and detailed routes route those alone. The hold margin covers the
# difference between this extraction and sign-off's own.
set hold_target 5.0
set clock_slew_limit 60
# Buffers cost a detailed route of the whole die (about 45 minutes a pass on T16), so they come
# only with TOP_ECO_BUFFERS=1, for what the swaps left.
lassign $swapped setup_slow hold_slow setup_fast hold_fast
set repair [expr {$::env(TOP_ECO_REPAIR) && $::env(TOP_ECO_BUFFERS) && (min($setup_slow, $setup_fast) < 0
  || min($hold_slow, $hold_fast) < $hold_target || $swapped_electrical > 0)}]

set placed {}
set wired {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set wired [$net getName] [connections $net]
}

set reroute {}
set drc [drc_count $build/reports/5_route_drc.rpt]
if {$repair} {
  remove_fillers
  set_routing_resources
  global_route -start_incremental

  # insert_buffer legalises each new cell against the placer's grid, which only exists once the
  # legaliser has run in this session (signal 8 in Opendp::pointOffMacro without it); every cell is
  # already legal, so nothing moves
  detailed_placement

  # Clock pins at the far end of a long clock wire get a buffer beside them, one for each net
  set far_pins {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $clock_slew_limit} continue
    puts [format "eco: clock pin %s at %.1f ps slew" [get_full_name $pin] $slew]
    dict lappend far_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set clock_buffers 0
  dict for {net pins} $far_pins {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / double([llength $pins]) / $dbu}]
      set y [expr {$y + $pin_y / double([llength $pins]) / $dbu}]
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net -load_pins [lmap pin $pins {get_full_name $pin}] \
      -location [list $x $y] -buffer_name eco_clock_buffer$clock_buffers -net_name eco_clock_net$clock_buffers
    incr clock_buffers
  }

  repair_design

  # Each endpoint under the hold target gets one delay buffer in front of its pin, where its setup
  # slack can pay for it. The resizer's own hold repair legalised and updated the parasitics after
  # every buffer, two to three minutes each on this database (T16, 38 endpoints), and was stopped.
  # One buffer adds about 12 ps at FF, against misses of a few picoseconds after routing.
  set hold_setup_reserve 40.0
  set hold_buffers 0
  # The path ends go stale once the netlist changes, so the pins and slacks are read first
  set hold_endpoints {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $hold_target -sort_by_slack] {
    lappend hold_endpoints [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  foreach endpoint $hold_endpoints {
    lassign $endpoint pin slack
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      puts [format "eco: output %s keeps %.1f ps hold" $name $slack]
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < $hold_setup_reserve} {
      puts [format "eco: %s keeps %.1f ps hold, setup slack %.1f ps" $name $slack $setup]
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_eco_$hold_buffers -net_name hold_eco_net_$hold_buffers
    incr hold_buffers
  }
  puts "eco: $hold_buffers hold buffers"

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $wired $name] && [dict get $wired $name] eq [connections $net]} {
      set moved 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict get $placed [$inst getName]] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
          set moved 1
          break
        }
      }
      if {!$moved} continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend reroute $net
  }
  foreach net $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $clock_buffers clock leaf buffers, [llength $reroute] nets to route again"
  global_route -end_incremental -congestion_report_file $build/reports/6_eco_congestion.rpt

  filler_placement [fill_cells]
  global_connect
  check_placement -verbose
  clear_pin_access
  detailed_route -output_drc $build/reports/6_eco_drc.rpt -verbose 1
  set drc [drc_count $build/reports/6_eco_drc.rpt]
}

# WIRING
# Every net that had wires keeps them, and every rerouted net has them again
set lost {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[dict exists $wired [$net getName]] || $net in $reroute} {
    lappend lost [$net getName]
  }
}
if {[llength $lost]} {
  error "eco: [llength $lost] nets have lost their wires, [lrange $lost 0 9] among them"
}

# FINAL DATABASE
# Written before any extraction in this session, which would drop the router's patches
write_db $build/final.odb.tmp
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
file rename -force $build/final.odb.tmp $build/final.odb

# REPORTS
# Extraction alone leaves the timer without parasitics, so they go through a SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/6_final.spef
read_spef $build/reports/6_final.spef
set after [slacks]
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $build/reports/6_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $build/reports/6_hold_fast.rpt
report_checks -path_delay min -scenes slow -digits 1 > $build/reports/6_hold_slow.rpt
report_checks -path_delay max -scenes fast -digits 1 > $build/reports/6_setup_fast.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/6_electrical.rpt

set cells 0
set cell_area 0.0
set hold_area 0.0
set flavor_counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
  dict incr flavor_counts $flavor
}
set summary [open $build/reports/6_final_summary.rpt w]
puts $summary "threshold swaps [llength $swaps]"
puts $summary "eco buffers     [expr {$repair ? "yes" : "no"}]"
puts $summary "nets rerouted   [llength $reroute]"
foreach label {"setup wns slow" "hold wns slow " "setup wns fast" "hold wns fast "} old $before new $after {
  puts $summary [format "%s  %.1f ps routed, %.1f ps final" $label $old $new]
}
puts $summary "electrical      $electrical before, [electrical_violations] after"
puts $summary "drc violations  $drc"
puts $summary "cells           $cells"
puts $summary [format "cell area       %.1f um2" $cell_area]
puts $summary [format "hold buffers    %.1f um2 (%.2f %% of cell area)" $hold_area [expr {100.0 * $hold_area / $cell_area}]]
dict for {flavor count} $flavor_counts {
  puts $summary [format "cells %-9s %d (%.1f %%)" $flavor $count [expr {100.0 * $count / $cells}]]
}
close $summary
puts [exec cat $build/reports/6_final_summary.rpt]
