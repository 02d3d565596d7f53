set output $::env(VIEW_FILE)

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
