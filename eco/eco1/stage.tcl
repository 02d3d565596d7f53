# ECO 1 PATCH STAGE: COUNTER CLEAR
# On the release's signed-off routed top: the changed endpoints' cones from the patched netlist go
# into the database, the cells that then drive nothing go, the new cells are placed with every
# other cell locked, and the changed endpoints get hold buffers where they need them. The nets
# whose pins changed or moved lose their wires and are routed globally; eco/eco1/route.tcl routes
# them in detail. The bank groups and every other cell keep their places. The stage fails when a
# reference of the patch is not in the database or the new cells find no legal place.
source $::env(TOP_FLOW)/load.tcl
source $::env(TOP_FLOW)/fill.tcl
source $platform/liberty_suppressions.tcl

set eco_build $::env(ECO_BUILD)
set reports $eco_build/reports
file mkdir $reports
source $::env(ECO_PATCH)

read_timing_views
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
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

proc connections {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

proc drc_count {file_name} {
  if {![file exists $file_name]} {
    error "eco: no detailed routing report $file_name"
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

# The database escapes the brackets of a flattened name
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc is_fill {master_name} {
  regexp {^(DECAP|FILLER|TAPCELL)} $master_name
}

proc is_sequential {master_name} {
  regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master_name
}

# THE RELEASE'S STATE
set placed {}
set wired {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set wired [$net getName] [connections $net]
}

# Cells that drove nothing before the ECO (the clock tree's dummy loads among them) stay
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}
set idle_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [drives_nothing $inst]} {
    dict set idle_before [$inst getName] 1
  }
}

read_spef $::env(ECO_START_SPEF)
set before [slacks]
puts [format "release: setup slow %.1f, hold slow %.1f, setup fast %.1f, hold fast %.1f ps" {*}$before]

set_routing_resources
global_route -start_incremental

# THE PATCH
# A reference names a new net, a pin of a release cell, or a port. An input port's logic hangs
# behind its port buffer, as the release's does.
set new_nets {}
proc resolve {reference} {
  global block new_nets
  lassign $reference kind name pin
  switch $kind {
    new {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $new_nets $name]
    }
    pin {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "eco: no cell $name in the database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no net on $name/$pin"
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no net on port $name"
      }
      set net [$bterm getNet]
      set sinks [$net getITerms]
      if {[llength $sinks] == 1 && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $sinks 0] getInst]
        foreach iterm [$buffer getITerms] {
          if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
          }
        }
      }
      return $net
    }
    default {
      error "eco: unknown reference $reference"
    }
  }
}

set added {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach pin_entry $pins {
    lassign $pin_entry pin reference
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master_name has no pin $pin"
    }
    $iterm connect [resolve $reference]
  }
  lappend added $inst
}

set endpoint_pins {}
foreach entry $eco_endpoints {
  lassign $entry endpoint reference
  lassign $endpoint kind name pin
  if {$kind ne "pin"} {
    error "eco: endpoint $endpoint is not a cell's pin"
  }
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
    error "eco: no endpoint $name/$pin in the database"
  }
  $iterm disconnect
  $iterm connect [resolve $reference]
  lappend endpoint_pins "[db_name $name]/$pin"
}
proc endpoint_objects {} {
  global endpoint_pins
  lmap name $endpoint_pins { get_pins $name }
}
puts "eco: [llength $added] cells added, [llength $endpoint_pins] endpoints reconnected"

# DEAD CELLS
# A cell that drives nothing after the change goes, and so on back, until none is left
set removed {}
while {1} {
  set round {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || [is_fill $master_name] || [is_sequential $master_name]} continue
    if {[dict exists $idle_before [$inst getName]] || $inst in $added} continue
    if {[drives_nothing $inst]} {
      lappend round $inst
    }
  }
  if {![llength $round]} break
  foreach inst $round {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [$iterm getNet]
      }
    }
    dict set removed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
set synthesis_dead [llength $eco_dead]
puts "eco: [dict size $removed] cells removed ($synthesis_dead in the release's synthesized netlist)"
global_connect

# PLACEMENT
# Each new cell starts at the mean of the pins it connects to, the new cells' own places found by
# repeated averaging, and the legaliser then moves only the new cells, every other one locked.
# Fill and decaps within reach of a new cell's start go first, to leave it room.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

set position {}
foreach inst $added {
  dict set position [$inst getName] {}
}
for {set iteration 0} {$iteration < 40} {incr iteration} {
  set next {}
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $position [$other_inst getName]]} {
          set xy [dict get $position [$other_inst getName]]
          if {$xy eq ""} continue
        } else {
          set xy [pin_xy $other]
        }
        set sum_x [expr {$sum_x + [lindex $xy 0]}]
        set sum_y [expr {$sum_y + [lindex $xy 1]}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {!$found} continue
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set next [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    } else {
      dict set next [$inst getName] [dict get $position [$inst getName]]
    }
  }
  set position $next
}

set core [$block getCoreArea]
proc place_at_starts {} {
  global added position core
  foreach inst $added {
    set xy [dict get $position [$inst getName]]
    if {$xy eq ""} {
      error "eco: no place found for [$inst getName]"
    }
    lassign $xy x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Fill and decaps whose box lies within reach of a new cell's start go, found through a grid of
# buckets a reach wide
set fill_removed {}
proc clear_fill {reach} {
  global added position block fill_removed
  set buckets {}
  foreach inst $added {
    lassign [dict get $position [$inst getName]] x y
    dict lappend buckets [list [expr {$x / $reach}] [expr {$y / $reach}]] [list $x $y]
  }
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DECAP|FILLER)} $master_name]} continue
    set box [$inst getBBox]
    set bucket_x [expr {[$box xMin] / $reach}]
    set bucket_y [expr {[$box yMin] / $reach}]
    set near 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$bucket_x + $dx}] [expr {$bucket_y + $dy}]]
        if {![dict exists $buckets $key]} continue
        foreach xy [dict get $buckets $key] {
          lassign $xy x y
          if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach && [$box yMax] > $y - $reach
              && [$box yMin] < $y + $reach} {
            set near 1
          }
        }
      }
    }
    if {$near} {
      dict set fill_removed [$inst getName] [list {*}[$inst getLocation] $master_name [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
}

proc place_new_cells {} {
  global block placed
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    puts "eco: legalisation failed: $message"
  }
  return [expr {!$failed}]
}

proc master_area {master_name} {
  global db dbu
  set master [$db findMaster $master_name]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# The new cells first take the dead ones' room and what fill lies within half a micron of their
# starts; the reach doubles while the legaliser finds no room. The release's run (with 4 um)
# cleared 5,339 fill cells, and with no fill cleared 145 cells found no place.
set placed_ok 0
foreach reach_um {0.5 1 2 4} {
  place_at_starts
  clear_fill [expr {round($reach_um * $dbu)}]
  if {[place_new_cells]} {
    set placed_ok 1
    break
  }
}
if {!$placed_ok} {
  error "eco: no legal place for the new cells with fill cleared 4 um around them"
}
set new_area 0.0
foreach inst $added {
  set new_area [expr {$new_area + [master_area [[$inst getMaster] getName]]}]
}
set dead_area 0.0
dict for {name was} $removed {
  set dead_area [expr {$dead_area + [master_area [lindex $was 2]]}]
}
set fill_area 0.0
dict for {name was} $fill_removed {
  set fill_area [expr {$fill_area + [master_area [lindex $was 2]]}]
}
puts [format "eco: fill cleared %s um around the starts, %d fill and decap cells; new cells %.2f um2, dead cells %.2f um2, fill %.2f um2" \
  $reach_um [dict size $fill_removed] $new_area $dead_area $fill_area]

set moved_far 0.0
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  set moved_far [expr {max($moved_far, (abs($new_x - $x) + abs($new_y - $y)) / double($dbu))}]
}
puts [format "eco: new cells legalised, the farthest %.1f um from its start" $moved_far]

# NETS TO ROUTE AGAIN
# Those whose pins changed or moved, and the new ones
proc nets_to_route {} {
  global block wired placed
  set reroute {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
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
    lappend reroute $net
  }
  return $reroute
}

# HOLD AND SETUP OF THE CHANGED LOGIC
# Unchanged nets keep the release's extracted parasitics, and the nets whose pins changed or moved
# take the placer's estimates. An endpoint of the changed logic under the hold target in any clock
# of the flow's constraints gets a delay buffer in front of its pin, where its setup slack can pay
# for it, as the release's own ECO stage does. The shift clocks count too: a first database that
# judged the functional clocks alone missed hold by 4.8 ps in sign-off's shift mode, from an AHB
# access field to an error flag (run X3). Global route estimates were tried first and read the
# release's own database 104 ps short of hold, with no guides left for its routed nets.
proc endpoint_slack {pin side} {
  set worst ""
  foreach path [find_timing_paths -to $pin -path_delay $side -group_path_count 20 -endpoint_path_count 20] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc estimate_changed_nets {file_name} {
  global reports block wired
  set list [open $reports/changed_nets.txt w]
  foreach net [nets_to_route] {
    if {[dict exists $wired [$net getName]]} {
      puts $list [$net getName]
    }
  }
  # and the release's nets that went with the dead cells
  foreach name [dict keys $wired] {
    if {[$block findNet $name] eq "NULL"} {
      puts $list $name
    }
  }
  close $list
  estimate_parasitics -placement
  exec python3 $::env(ECO_SCRIPTS)/spef_without.py $::env(ECO_START_SPEF) $file_name $reports/changed_nets.txt
  read_spef $file_name
}

estimate_changed_nets $reports/unchanged.spef
set estimated [slacks]
puts [format "placed: setup slow %.1f, hold slow %.1f, setup fast %.1f, hold fast %.1f ps" {*}$estimated]
report_checks -path_delay max -scenes slow -through [endpoint_objects] -digits 1 > $reports/setup_placed.rpt
report_checks -path_delay min -scenes fast -through [endpoint_objects] -digits 1 > $reports/hold_placed.rpt

set hold_target 10.0
set hold_setup_reserve 40.0
set hold_buffers 0
set hold_endpoints {}
foreach pin_name $endpoint_pins {
  set pin [get_pins $pin_name]
  set slack [endpoint_slack $pin min]
  if {$slack ne "" && $slack < $hold_target} {
    lappend hold_endpoints [list $pin_name $slack [endpoint_slack $pin max]]
  }
}
foreach entry $hold_endpoints {
  lassign $entry pin_name slack setup
  if {$setup < $hold_setup_reserve} {
    puts [format "eco: %s keeps %.1f ps hold, setup slack %.1f ps" $pin_name $slack $setup]
    continue
  }
  set pin [get_pins $pin_name]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
  # One regular-Vt BUFx2 adds about 12 ps at FF; a larger miss takes two in a row. The hold-buffer
  # cells of the kit are on the flow's don't-use list.
  set count [expr {$slack < $hold_target - 12.0 ? 2 : 1}]
  puts [format "eco: %s at %.1f ps hold gets %d BUFx2_ASAP7_75t_R" $pin_name $slack $count]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -load_pins [get_pins $pin_name] -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco1_hold_$hold_buffers -net_name eco1_hold_net_$hold_buffers
    incr hold_buffers
  }
}
# The resizer may append a number to the names it is given
foreach inst [$block getInsts] {
  if {[string match eco1_hold_* [$inst getName]]} {
    lappend added $inst
  }
}
if {$hold_buffers && ![place_new_cells]} {
  error "eco: no legal place for the hold buffers"
}

set reroute [nets_to_route]
foreach net $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
puts "eco: $hold_buffers hold buffers"

# STATE FOR THE ROUTING STAGE
# The release's places and wired connections, and what this stage changed, beside the database
set state [open $eco_build/5_2_patched.state w]
foreach name {placed wired removed fill_removed endpoint_pins hold_buffers before estimated moved_far
    synthesis_dead} {
  puts $state [list set $name [set $name]]
}
puts $state [list set added_names [lmap inst $added {$inst getName}]]
puts $state [list set cone_cells [llength $eco_cells]]
close $state
write_db $eco_build/5_2_patched.odb
