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

# SHIFT-MODE PORT BUDGETS
# The flow's constraints time the result, request and AHB ports against the core and AHB clocks
# only. In shift mode they are budgeted from the shift clock with no hold margin outside, which
# made sign-off's worst hold miss (a result port straight into its register), so the same budgets
# are added here for the repair.
set outside [at_mean_arrival shift_clk4]
set shift_inputs [get_ports {wb_valid[*] wb_class[*] wb_tag[*] wb_data[*] rq_valid[*] rq_replay[*] rq_tag[*]
  hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready core_rst_n}]
set shift_outputs [get_ports {op_valid[*] op_retry[*] op_data[*] cr_free[*] cr_ready hrdata[*] hreadyout hresp}]
set_input_delay {*}$outside -min 0 -add_delay $shift_inputs
set_output_delay {*}$outside -min 0 -add_delay $shift_outputs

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

# PIN STRIPS
# The bank group's view leaves a strip along its pin edge open for pin access, but the block's own
# router has wires and via pads there too. The top's nets that touch them, or come closer than the
# layer's spacing, are counted, and with TOP_ECO_PIN_STRIP=1 they are routed again with those
# shapes as blockages. That route did not converge on T13, so it is off by default.
proc transformed {instance x_min y_min x_max y_max} {
  set box [$instance getBBox]
  switch [$instance getOrient] {
    R0 { return [list [expr {[$box xMin] + $x_min}] [expr {[$box yMin] + $y_min}] [expr {[$box xMin] + $x_max}] [expr {[$box yMin] + $y_max}]] }
    MY { return [list [expr {[$box xMax] - $x_max}] [expr {[$box yMin] + $y_min}] [expr {[$box xMax] - $x_min}] [expr {[$box yMin] + $y_max}]] }
    MX { return [list [expr {[$box xMin] + $x_min}] [expr {[$box yMax] - $y_max}] [expr {[$box xMin] + $x_max}] [expr {[$box yMax] - $y_min}]] }
    R180 { return [list [expr {[$box xMax] - $x_max}] [expr {[$box yMax] - $y_max}] [expr {[$box xMax] - $x_min}] [expr {[$box yMax] - $y_min}]] }
    default { error "eco: bank group [$instance getName] has orientation [$instance getOrient]" }
  }
}

set strip_file [open $views/wbx_bank_group.strip]
set strip_shapes [split [string trim [read $strip_file]] "\n"]
close $strip_file
set strip_rects {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne "wbx_bank_group"} continue
  foreach shape $strip_shapes {
    lassign $shape layer_name x_min y_min x_max y_max
    dict lappend strip_rects $layer_name [transformed $instance $x_min $y_min $x_max $y_max]
  }
}

# The strip shapes are indexed in 2 um buckets, widened by the layer's spacing
set bucket [expr {2 * $dbu}]
set strip_index {}
dict for {name rects} $strip_rects {
  set spacing [[$tech findLayer $name] getSpacing]
  foreach rect $rects {
    lassign $rect x_min y_min x_max y_max
    set grown [list [expr {$x_min - $spacing}] [expr {$y_min - $spacing}] [expr {$x_max + $spacing}] [expr {$y_max + $spacing}]]
    for {set column [expr {[lindex $grown 0] / $bucket}]} {$column <= [lindex $grown 2] / $bucket} {incr column} {
      for {set row [expr {[lindex $grown 1] / $bucket}]} {$row <= [lindex $grown 3] / $bucket} {incr row} {
        dict lappend strip_index "$name $column $row" $grown
      }
    }
  }
}

proc crosses_strip {layer x_min y_min x_max y_max} {
  global strip_index bucket
  set name [$layer getName]
  for {set column [expr {$x_min / $bucket}]} {$column <= $x_max / $bucket} {incr column} {
    for {set row [expr {$y_min / $bucket}]} {$row <= $y_max / $bucket} {incr row} {
      if {![dict exists $strip_index "$name $column $row"]} continue
      foreach rect [dict get $strip_index "$name $column $row"] {
        lassign $rect strip_x_min strip_y_min strip_x_max strip_y_max
        if {$x_min < $strip_x_max && $x_max > $strip_x_min && $y_min < $strip_y_max && $y_max > $strip_y_min} {
          return 1
        }
      }
    }
  }
  return 0
}

proc strip_crossing_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set walker [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    set crossing 0
    $walker begin $wire
    while {!$crossing && [$walker getNextPath $path]} {
      while {[$walker getNextShape $step]} {
        set shape [$step cget -shape]
        if {![$shape isVia]} {
          set crossing [crosses_strip [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] ne "ROUTING"} continue
            if {[crosses_strip $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                   [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]} {
              set crossing 1
            }
          }
        }
        if {$crossing} break
      }
    }
    if {$crossing} {
      lappend nets $net
    }
  }
  return $nets
}

set strip_nets [strip_crossing_nets]
puts "eco: [llength $strip_nets] nets touch the bank groups' metal in their pin strips"

# ROUTING HOLD
# The detailed router takes every net with wires as its own, so the nets that keep their routing
# become special nets for the route, their shapes copied to special wires, and go back afterwards.
# Their guides go, since the router checks every guide against its nets.
proc hold_routed_nets {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set special_wire [odb::dbSWire_create $net ROUTED]
    set walker [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $step]} {
        set shape [$step cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $special_wire $via $x $y NONE
        } else {
          odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    $net clearGuides
    $net setSpecial
    lappend held $net
  }
  return $held
}

proc release_held_nets {held} {
  foreach net $held {
    foreach special_wire [$net getSWires] {
      odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
  }
}

# The router writes its access points back for every instance, and crashed in
# dbITerm::setAccessPoint on the catalog left by the routing stage, so the catalog goes and the
# router finds every pin's access anew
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

proc connections {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

# REPAIR
# Hold, slew and clock slew are mended on the routed database, and only the nets whose pins
# changed, moved or appeared are routed again
set hold_target 8.0
lassign $before setup_slow hold_slow setup_fast hold_fast
set repair [expr {$::env(TOP_ECO_REPAIR) && (min($setup_slow, $setup_fast) < 0
  || min($hold_slow, $hold_fast) < $hold_target || $electrical > 0)}]

set placed {}
set wired {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set wired [$net getName] [connections $net]
}

if {$repair} {
  remove_fillers

  # Clock pins at the far end of a long clock wire get a buffer beside them, one for each net
  set clock_slew_target 55
  set far_pins {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $clock_slew_target} continue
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
      -location [list $x $y] -buffer_name eco_clock_buffer$clock_buffers
    incr clock_buffers
  }

  repair_design

  # The platform bars the delay cells with every *xp* cell. Each gives a hold path about twice a
  # buffer's delay, so the repair adds half as many cells and nets for the router.
  unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  repair_timing -hold -hold_margin $hold_target

  # Unchanged cells stay where they are while the new and resized ones are legalized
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
}

set reroute [expr {$::env(TOP_ECO_PIN_STRIP) ? $strip_nets : {}}]
if {$repair} {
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
}
set reroute [lsort -unique $reroute]
puts "eco: [llength $reroute] nets routed again"

set drc [drc_count $build/reports/5_route_drc.rpt]
if {[llength $reroute]} {
  foreach net $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$repair} {
    filler_placement [fill_cells]
    global_connect
  }

  set blockages {}
  if {$::env(TOP_ECO_PIN_STRIP)} {
    dict for {name rects} $strip_rects {
      set layer [$tech findLayer $name]
      foreach rect $rects {
        lappend blockages [odb::dbObstruction_create $block $layer {*}$rect]
      }
    }
  }
  set held [hold_routed_nets]
  puts "eco: [llength $held] routed nets held"
  clear_pin_access

  # The held wires fill whole gcells, whose overflow no congestion iteration removes, so the guides
  # stop after ten and the detailed router settles the rest
  set_routing_resources
  global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $build/reports/6_eco_congestion.rpt

  # Against held wires the router stalled at 84 violations (T13). Routing the nets of the markers
  # again needs a session of its own: a second detailed_route in the same session stopped on
  # DRT-0218 for guides of nets that were held.
  detailed_route -output_drc $build/reports/6_eco_drc.rpt -verbose 1
  set drc [drc_count $build/reports/6_eco_drc.rpt]
  release_held_nets $held
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  set unrouted [lmap net $reroute { expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]} }]
  if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets have no wires after the route: [lrange $unrouted 0 9]"
  }
  check_placement -verbose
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
puts $summary "eco repair      [expr {$repair ? "yes" : "no"}]"
puts $summary "nets rerouted   [llength $reroute]"
puts $summary "strip nets      [llength $strip_nets] touch the bank groups' metal in their pin strips, rerouted: [expr {$::env(TOP_ECO_PIN_STRIP) ? "yes" : "no"}]"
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
