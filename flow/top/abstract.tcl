set platform $::env(FLOW_HOME)/platforms/asap7
set view $::env(VIEW)
set output $::env(VIEW_FILE)
source $platform/liberty_suppressions.tcl

# TIMING VIEW
# One corner a session: with several loaded, every view gets the slow clock-to-output.
if {$view ne "lef"} {
  set process [dict get {slow SS typical TT fast FF} $view]
  foreach flavor {L R SL} {
    foreach template {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $template ${flavor}VT $process]
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
  read_db $::env(BANK_GROUP_ODB)

  # The view must not count the port driver into its arcs, so the block's own driving cells are
  # left out of this session. The flow mode keeps both the functional and the scan arcs.
  proc set_driving_cell {args} {}
  set ::env(SIGNOFF_MODE) flow
  read_sdc $::env(BANK_GROUP_SDC)

  source $platform/setRC.tcl
  estimate_parasitics -placement

  # A database with its clock tree built is timed through the tree
  if {[regexp {^(4_cts|5_|final)} [file tail $::env(BANK_GROUP_ODB)]]} {
    set_propagated_clock [all_clocks]
  }
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name wbx_bank_group_$view -cell_name wbx_bank_group $output
  exit
}

# PHYSICAL VIEW
read_db $::env(BANK_GROUP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set width [[$block getDieArea] dx]
set height [[$block getDieArea] dy]

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Spans of the outline along y, merged
proc merged {spans} {
  set result {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $result] && $low <= [lindex $result end 1]} {
      lset result end 1 [expr {max($high, [lindex $result end 1])}]
    } else {
      lappend result [list $low $high]
    }
  }
  return $result
}

proc complement {spans low high} {
  set result {}
  foreach span [merged $spans] {
    lassign $span from to
    if {$from > $low} {
      lappend result [list $low $from]
    }
    set low [expr {max($low, $to)}]
  }
  if {$low < $high} {
    lappend result [list $low $high]
  }
  return $result
}

# The reserved bands are the M6 routing blockages of the bank group's floorplan
set m6 [$tech findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m6} continue
  lappend bands [list [$box yMin] [$box yMax]]
}
if {![llength $bands]} {
  error "abstract: the bank group has no M6 blockage, so its reserved bands are unknown"
}

# Supply pins on M6 stay open too, so that the top's vias onto them touch no obstruction
set spacing [$m6 getSpacing]
set supplies {}
set pin_edge $width
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$box getTechLayer] eq $m6} {
          lappend supplies [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
        }
      } else {
        set pin_edge [expr {min($pin_edge, [$box xMin])}]
      }
    }
  }
}

# Everything up to M6 belongs to the bank group, except a strip along the pin edge for pin access
set reach [expr {$pin_edge - 2 * $spacing}]
set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5} {
  append obstructions "    LAYER $layer ;\n      RECT 0 0 [microns $reach] [microns $height] ;\n"
}
append obstructions "    LAYER M6 ;\n"
foreach span [complement [concat $bands $supplies] 0 $height] {
  lassign $span low high
  append obstructions "      RECT 0 [microns $low] [microns $reach] [microns $high] ;\n"
}
append obstructions "  END\n"

write_abstract_lef $output.raw
set file [open $output.raw]
set text [read $file]
close $file
file delete $output.raw

set cell [$block getName]
set start [string first "  OBS\n" $text]
set stop [string first "END $cell" $text]
if {$start >= 0} {
  set text [string replace $text $start [expr {$stop - 1}] $obstructions]
} else {
  set text [string replace $text $stop [expr {$stop - 1}] $obstructions]
}
set file [open $output w]
puts -nonewline $file $text
close $file

puts "abstract: [llength [merged $bands]] reserved M6 bands, pin edge at [microns $pin_edge] um"
