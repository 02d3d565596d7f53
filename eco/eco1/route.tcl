# ECO 1 ROUTING STAGE
# On the patched and placed database: the fill that made room goes back wherever no new cell took
# its place, the rest of the room gets fill cells without metal, and the router routes the nets
# that the patch stage left without wires. The stage fails when a net has lost its wiring or when
# detailed routing leaves a violation.
source $::env(TOP_FLOW)/load.tcl
source $platform/liberty_suppressions.tcl

set eco_build $::env(ECO_BUILD)
set reports $eco_build/reports
file mkdir $reports

read_timing_views
read_db $eco_build/5_2_patched.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
source $eco_build/5_2_patched.state

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set added {}
foreach name $added_names {
  lappend added [$block findInst $name]
}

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

proc endpoint_objects {} {
  global endpoint_pins
  lmap name $endpoint_pins { get_pins $name }
}

# FILL
# A removed fill or decap cell returns, by name, master, orientation and place, where no cell lies
# now. Every placed cell's span is kept by row to judge that.
set spans {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [expr {round(0.27 * $dbu)}]} {
    dict lappend spans $y [list [$box xMin] [$box xMax]]
  }
}
set restored 0
set fill_removed_now {}
dict for {name was} $fill_removed {
  lassign $was x y master_name orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $spans $y]} {
    foreach span [dict get $spans $y] {
      lassign $span low high
      if {$low < $x_max && $high > $x} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
      error "eco: $name returns at [$box xMin] [$box yMin], not at its place $x $y"
    }
    $inst setPlacementStatus PLACED
    dict lappend spans $y [list $x $x_max]
    incr restored
  } else {
    dict set fill_removed_now $name $was
  }
}
set fill_removed $fill_removed_now
puts "eco: $restored fill and decap cells back in place, [dict size $fill_removed] under new cells"

# The rest of the room takes fill cells without metal, which no wire of the release's can meet
set fillers {}
foreach flavor {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose

# DETAILED ROUTE
# The router judges the whole die again and rips up nets around the markers it finds, some far from
# the change. On such a net, a pin can have no access point (DRT-1231), and the router stops. The
# nets of that pin and of every marker of the last pass then lose their wires too, and the router
# runs again, up to three times. ECO_ROUTE_MARKERS names the marker report of an attempt made
# before this session (eco/eco1/route_markers.txt, from run X2), whose nets lose their wires ahead
# of the first run.
proc marker_nets {file_name} {
  global block
  set nets {}
  set missing 0
  if {![file readable $file_name]} {
    return $nets
  }
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    # The report writes names as the database holds them, brackets escaped
    foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        incr missing
        continue
      }
      if {[$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  close $file
  puts "eco: [dict size $nets] nets of the markers in $file_name, $missing names not in the database"
  return [dict values $nets]
}

set ripped {}
proc rip {nets reason} {
  global ripped
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set ripped [$net getName] $reason
      incr count
    }
  }
  puts "eco: $count nets lose their wires ($reason)"
}

if {[info exists ::env(ECO_ROUTE_MARKERS)] && $::env(ECO_ROUTE_MARKERS) ne ""} {
  if {![file readable $::env(ECO_ROUTE_MARKERS)]} {
    error "eco: no marker report $::env(ECO_ROUTE_MARKERS)"
  }
  rip [marker_nets $::env(ECO_ROUTE_MARKERS)] "markers of an earlier attempt"
}

set_routing_resources
set attempt 0
while {1} {
  incr attempt
  foreach old [glob -nocomplain $reports/drc.rpt*] {
    file delete $old
  }
  if {![catch {detailed_route -output_drc $reports/drc.rpt -drc_report_iter_step 1 -verbose 1} message]} {
    break
  }
  puts "eco: detailed route attempt $attempt stopped: $message"
  if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    error "eco: detailed routing failed: $message"
  }
  set nets {}
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm_name
  set inst [$block findInst $inst_name]
  if {$inst ne "NULL" && [set iterm [$inst findITerm $mterm_name]] ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend nets [$iterm getNet]
  }
  set reports_done [lsort -dictionary [glob -nocomplain $reports/drc.rpt-*.rpt]]
  if {[llength $reports_done]} {
    lappend nets {*}[marker_nets [lindex $reports_done end]]
  }
  rip $nets "attempt $attempt: $pin_name without access, and its last pass's markers"
}
set drc [drc_count $reports/drc.rpt]
# WIRING
# Every net that had wires keeps them, and every net whose pins changed or moved has them again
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
        if {![dict exists $placed [$inst getName]]
            || [dict get $placed [$inst getName]] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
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
set reroute [nets_to_route]
foreach name [dict keys $ripped] {
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ni $reroute} {
    lappend reroute $net
  }
}
set lost {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[dict exists $wired [$net getName]] || $net in $reroute} {
    lappend lost [$net getName]
  }
}
if {[llength $lost]} {
  error "eco: [llength $lost] nets have lost their wires, [lrange $lost 0 9] among them"
}
if {$drc > 0} {
  error "eco: detailed routing left $drc violations ($reports/drc.rpt)"
}

# FINAL DATABASE
# Written before any extraction in this session, which would drop the router's patches
write_db $eco_build/final.odb.tmp
write_def $eco_build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $eco_build/final.v

# COUNTS
set cells_added {}
set cells_removed {}
set cells_moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    set was [dict get $placed $name]
    if {[lrange $was 0 1] ne [$inst getLocation]} {
      lappend cells_moved $name
    }
  } else {
    lappend cells_added [list $name [[$inst getMaster] getName]]
  }
}
dict for {name was} $placed {
  if {[$block findInst $name] eq "NULL"} {
    lappend cells_removed [list $name [lindex $was 2] [expr {[dict exists $fill_removed $name] ? "fill" : "dead"}]]
  }
}
set file [open $reports/changes.txt w]
puts $file "# ECO 1 stage: cells added, removed (dead logic, or fill that made room) and moved"
foreach entry $cells_added { puts $file "added $entry" }
foreach entry $cells_removed { puts $file "removed $entry" }
foreach entry $cells_moved { puts $file "moved $entry" }
puts $file "rerouted [llength $reroute]"
dict for {name reason} $ripped {
  puts $file "ripped $name ($reason)"
}
close $file

# TIMING
# Extraction alone leaves the timer without parasitics, so they go through a SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/final.spef
read_spef $reports/final.spef
set after [slacks]
report_checks -path_delay max -scenes slow -group_path_count 20 -digits 1 > $reports/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/hold_fast.rpt
report_checks -path_delay max -scenes slow -through [endpoint_objects] -digits 1 > $reports/setup_changed.rpt
report_checks -path_delay min -scenes fast -through [endpoint_objects] -digits 1 > $reports/hold_changed.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt

set fill_count 0
set dead_count 0
foreach entry $cells_removed {
  if {[lindex $entry 2] eq "fill"} { incr fill_count } else { incr dead_count }
}
set summary [open $reports/summary.rpt w]
puts $summary "cone cells added       $cone_cells"
puts $summary "hold buffers added     $hold_buffers"
puts $summary "cells added            [llength $cells_added] (fill and decaps included)"
puts $summary "dead cells removed     $dead_count ($synthesis_dead in the release's synthesized netlist)"
puts $summary "fill cells removed     $fill_count"
puts $summary "cells moved            [llength $cells_moved]"
puts $summary "nets rerouted          [llength $reroute]"
puts $summary [format "farthest legalisation  %.1f um" $moved_far]
puts $summary "drc violations         $drc"
foreach label {"setup wns slow" "hold wns slow " "setup wns fast" "hold wns fast "} old $before est $estimated new $after {
  puts $summary [format "%s  %.1f ps release, %.1f ps placed, %.1f ps final" $label $old $est $new]
}
close $summary
puts [exec cat $reports/summary.rpt]
file rename -force $eco_build/final.odb.tmp $eco_build/final.odb
