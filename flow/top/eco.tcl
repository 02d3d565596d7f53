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

  # After the swaps the timer read setup at -2.8 ns on T16, where the extraction of the same wires
  # read +56.6 ps, so the routed parasitics, still exact for unchanged wires, are read again
  read_spef $build/reports/5_route.spef
}
set swapped [slacks]
set swapped_electrical [electrical_violations]
puts [format "swapped: setup slow %.1f, hold slow %.1f, setup fast %.1f, hold fast %.1f ps, %d electrical" \
  {*}$swapped $swapped_electrical]

# PORT REGISTER CLOCKS
# Sign-off holds the clock arrival of every core-clock register on a port path to within 5% of the
# period of the mean arrival of all the core clock's registers. The tree builder can leave a leaf
# buffer far from the buffer that drives it: on T20, clkbuf_leaf_139 stood 100 um from its driver,
# and cr_free[1] to [3] behind it arrived 65 ps after the mean at SS. A leaf with a port register
# over the target, which keeps 8 ps for the difference between this extraction and sign-off's, is
# moved to the nearest net of the same depth, below the same clock gate or mux, that reaches its
# loads early enough. Arrivals are read at the slow corner, where the spread is widest; below the
# core clock's mux every clock of this mode takes the same path, so offsets hold for core_clk.
set core_period [get_property [get_clocks core_clk] period]
set port_skew_target [expr {0.05 * $core_period - 8.0}]

proc is_block {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

proc register_clock_pins {} {
  set clock_pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[is_block $cell]} continue
    dict set clock_pins [get_full_name $cell] $pin
  }
  return $clock_pins
}

# Registers on functional port paths: the scan enable, test mode and scan inputs are held in every
# functional mode, while the scan outputs keep their output delays there
proc port_register_clock_pins {clock_pins} {
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] \
    {^(scan_en|test_mode|scan_in)}]
  set ends [sta::get_fanout -from [get_ports $inputs] -flat -endpoints_only -only_cells]
  set starts [sta::get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]
  set result {}
  foreach cell [concat $ends $starts] {
    set name [get_full_name $cell]
    if {[dict exists $clock_pins $name]} {
      dict set result $name [dict get $clock_pins $name]
    }
  }
  return [dict values $result]
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc driver_cell {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

proc is_buffer {cell} {
  set library_cell [get_lib_cells -of_objects $cell]
  return [expr {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]}]
}

# The first cell above a clock net that is not a buffer or an inverter, or the port
proc clock_branch_root {net} {
  while {1} {
    set cell [driver_cell $net]
    if {$cell eq ""} {
      return [get_full_name $net]
    }
    if {![is_buffer $cell]} {
      return [get_full_name $cell]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}

# The port registers outside the target, as two dicts, late and early, from each one's leaf
# buffer to the worst offset of its port registers
proc port_leaves {} {
  global port_skew_target
  set clock_pins [register_clock_pins]
  set total 0.0
  foreach pin [dict values $clock_pins] {
    set total [expr {$total + [arrival $pin]}]
  }
  set mean [expr {$total / [dict size $clock_pins]}]
  set pins [port_register_clock_pins $clock_pins]
  set late {}
  set early {}
  set worst 0.0
  foreach pin $pins {
    set offset [expr {[arrival $pin] - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) <= $port_skew_target} continue
    set leaf [get_full_name [driver_cell [get_nets -of_objects $pin]]]
    if {$offset > 0} {
      if {![dict exists $late $leaf] || [dict get $late $leaf] < $offset} {
        dict set late $leaf $offset
      }
    } elseif {![dict exists $early $leaf] || [dict get $early $leaf] > $offset} {
      dict set early $leaf $offset
    }
    puts [format "eco: port register %s %+.1f ps from the mean" [get_full_name $pin] $offset]
  }
  puts [format "eco: %d registers, %d on ports, mean clock arrival %.1f ps, largest port offset %.1f ps, %d late and %d early leaves" \
    [dict size $clock_pins] [llength $pins] $mean $worst [dict size $late] [dict size $early]]
  set ::port_worst_offset $worst
  return [list $late $early]
}

# An early leaf and the buffers above it, up to its clock gate or mux, take slower flavors one at a
# time, the leaf first, until its port registers are within the target. A swap that lowers the worst
# setup or hold slack is undone. Each swap is timed on the routed parasitics read again, since the
# timer misreads a swapped cell's nets until then.
proc slow_early_leaves {early} {
  global port_skew_target build
  dict for {leaf_name offset} $early {
    set cell [get_cells $leaf_name]
    while {$cell ne "" && [is_buffer $cell]} {
      set twin [flavor_twin [get_property $cell ref_name] -1]
      set above [driver_cell [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]]
      if {$twin ne ""} {
        set before [slacks]
        swap $cell $twin [format "early port registers behind %s" $leaf_name]
        read_spef $build/reports/5_route.spef
        set after [slacks]
        if {[lindex $after 0] < min([lindex $before 0], 20.0) || [lindex $after 3] < min([lindex $before 3], 5.0)} {
          puts [format "eco: %s to %s undone, setup slow %.1f and hold fast %.1f ps" [get_full_name $cell] $twin \
            [lindex $after 0] [lindex $after 3]]
          unswap $cell
          read_spef $build/reports/5_route.spef
          break
        }
        lassign [port_leaves] late now_early
        puts [format "eco: %s to %s for early leaf %s" [get_full_name $cell] $twin $leaf_name]
        if {![dict exists $now_early $leaf_name]} break
      }
      set cell $above
    }
  }
}

proc single_pin {cell direction} {
  set pins [get_pins -of_objects $cell -filter "direction == $direction"]
  if {[llength $pins] != 1} {
    error "eco: [get_full_name $cell] has [llength $pins] pins of direction $direction"
  }
  return $pins
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "eco: [get_full_name $pin] has no location"
  }
  return [list $x $y]
}

# Moves each late leaf to the nearest net of the same depth and branch whose nearest load is reached
# early enough to bring the leaf's registers within 10 ps of the mean side of the target, and not
# so early that they come out as far before the mean. Returns the number of leaves moved.
proc move_late_leaves {late} {
  global port_skew_target dbu
  set leaf_search 60.0
  # The depth above the leaves: the nets into every single-input leaf
  set parents {}
  foreach pin [dict values [register_clock_pins]] {
    set leaf [driver_cell [get_nets -of_objects $pin]]
    if {$leaf eq "" || [llength [get_pins -of_objects $leaf -filter "direction == input"]] != 1} continue
    set input_net [get_nets -of_objects [single_pin $leaf input]]
    if {[driver_cell $input_net] ne ""} {
      dict set parents [get_full_name $input_net] $input_net
    }
  }
  set moved 0
  dict for {leaf_name offset} $late {
    set leaf [get_cells $leaf_name]
    if {[llength [get_pins -of_objects $leaf -filter "direction == input"]] != 1} {
      puts [format "eco: leaf %s (%.1f ps late) is no buffer, left as it is" $leaf_name $offset]
      continue
    }
    set leaf_input [single_pin $leaf input]
    set old_net [get_nets -of_objects $leaf_input]
    set branch [clock_branch_root $old_net]
    lassign [pin_location $leaf_input] leaf_x leaf_y
    set candidates {}
    foreach {net_name net} $parents {
      if {$net_name eq [get_full_name $old_net]} continue
      set nearest ""
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        lassign [pin_location $load] x y
        set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance [arrival $load]]
        }
      }
      if {$nearest eq ""} continue
      lassign $nearest distance load_arrival
      if {$distance > $leaf_search} continue
      set gain [expr {[arrival $leaf_input] - $load_arrival}]
      set root [clock_branch_root $net]
      set fits [expr {$root eq $branch && $gain >= $offset - $port_skew_target + 10.0 && $gain <= $offset + $port_skew_target}]
      puts [format "eco: leaf %s: %s %.1f um away, %.1f ps earlier, below %s%s" $leaf_name $net_name $distance $gain \
        $root [expr {$fits ? "" : ", unfit"}]]
      if {$fits} {
        lappend candidates [list $distance $gain $net_name $net]
      }
    }
    if {[llength $candidates] == 0} {
      puts [format "eco: leaf %s (%.1f ps late) has no nearer net of its depth and branch" $leaf_name $offset]
      continue
    }
    lassign [lindex [lsort -real -index 0 $candidates] 0] distance gain net_name net
    set iterm [sta::sta_to_db_pin $leaf_input]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $net]
    puts [format "eco: leaf %s (%.1f ps late) moved from %s to %s, %.1f um away, about %.1f ps earlier" \
      $leaf_name $offset [get_full_name $old_net] $net_name $distance $gain]
    incr moved
  }
  return $moved
}

# FAR LOADS
# A long net can leave its far loads over the slew limit while its driver's own pin is well under
# it (T20: 18 AO22 inputs at 321 to 328 ps, 40 um from a BUFx10 with 48 loads, after the driver's
# swap). The loads of such a net over 90% of the limit get a buffer at their centre, where their
# setup slack can pay for it.
proc buffer_far_loads {} {
  global build slew_limit
  set far_setup_reserve 40.0
  report_check_types -max_slew -violators > $build/reports/6_slew_before_buffers.rpt
  set report_file [open $build/reports/6_slew_before_buffers.rpt]
  set slow_loads [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} [read $report_file]]
  close $report_file
  set nets {}
  foreach {line name} $slow_loads {
    set pin [get_pins $name]
    if {[sta::pin_direction $pin] ne "input"} continue
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  set buffers 0
  foreach net_name [dict keys $nets] {
    set net [get_nets $net_name]
    set loads {}
    set x 0.0
    set y 0.0
    set setup ""
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property $load slew_max] <= 0.9 * $slew_limit} continue
      lappend loads $load
      lassign [pin_location $load] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      set slack [get_property $load slack_max]
      if {$setup eq "" || $slack < $setup} {
        set setup $slack
      }
    }
    if {[llength $loads] == 0} continue
    if {$setup < $far_setup_reserve} {
      puts [format "eco: net %s keeps %d far loads, setup slack %.1f ps" $net_name [llength $loads] $setup]
      continue
    }
    set location [list [expr {$x / [llength $loads] / $::dbu}] [expr {$y / [llength $loads] / $::dbu}]]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net -load_pins [lmap load $loads {get_full_name $load}] \
      -location $location -buffer_name eco_far_buffer$buffers -net_name eco_far_net$buffers
    puts [format "eco: net %s: %d far loads behind eco_far_buffer%d at (%.1f %.1f)" $net_name [llength $loads] \
      $buffers {*}$location]
    incr buffers
  }
  return $buffers
}

lassign [port_leaves] late_leaves early_leaves
if {$::env(TOP_ECO_REPAIR) && [dict size $early_leaves] > 0} {
  slow_early_leaves $early_leaves
  set swapped [slacks]
  lassign [port_leaves] late_leaves early_leaves
}

set swap_file [open $build/reports/6_eco_swaps.rpt w]
puts $swap_file "# instance  from  to  reason"
foreach entry $swaps {
  puts $swap_file [join $entry "  "]
}
close $swap_file
puts "eco: [llength $swaps] threshold swaps"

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
  || min($hold_slow, $hold_fast) < $hold_target || $swapped_electrical > 0 || [dict size $late_leaves] > 0)}]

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

  set moved_leaves [move_late_leaves $late_leaves]
  set far_buffers [buffer_far_loads]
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
  puts "eco: $clock_buffers clock leaf buffers, $moved_leaves leaves moved, $far_buffers far-load buffers,\
    [llength $reroute] nets to route again"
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
lassign [port_leaves] final_late final_early
puts $summary [format "port clock      largest offset %.1f ps, target %.1f ps, %d late and %d early leaves" \
  $::port_worst_offset $port_skew_target [dict size $final_late] [dict size $final_early]]
puts $summary "leaves moved    [expr {$repair ? $moved_leaves : 0}]"
puts $summary "far buffers     [expr {$repair ? $far_buffers : 0}]"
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
