set output $::env(VIEW_FILE)

read_db $::env(BANK_GROUP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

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

# RESERVED BANDS
# The bands are the M6 routing blockages that cross the whole outline. The shorter ones along the
# pin edge keep the block's own routing out of the pin access strip.
set m6 [$tech findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m6 || [$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
  lappend bands [list [$box yMin] [$box yMax]]
}
if {![llength $bands]} {
  error "abstract: the bank group has no M6 band, so its reserved bands are unknown"
}

# PINS
# Every pin stays open with one spacing around it, so that the top's wire onto it or its via onto a
# supply pin meets no obstruction. The router counts an obstruction as wide metal, so the spacing is
# the layer's wide-metal one (0.072 um on M4 to M6); the block's own metal stays as far away, since
# its pin access strip keeps the same spacing around each pin.
set openings {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing [expr {$width + $height}] [expr {$width + $height}]]
      if {[$bterm getSigType] ni {POWER GROUND} && [$box xMax] != [$die xMax]} {
        error "abstract: pin [$bterm getName] does not reach the east edge"
      }
      dict lappend openings [$layer getName] [list [expr {max(0, [$box xMin] - $spacing)}] \
        [expr {[$box yMin] - $spacing}] [expr {min($width, [$box xMax] + $spacing)}] [expr {[$box yMax] + $spacing}]]
    }
  }
}
foreach band $bands {
  dict lappend openings M6 [list 0 [lindex $band 0] $width [lindex $band 1]]
}

# OBSTRUCTIONS
# The whole outline is the block's own on M1 to M5, and on M6 outside the reserved bands, so that
# every shape the block draws lies under the abstract. Column by column, whatever no opening
# covers is obstructed.
set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6} {
  set boxes [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]
  set xs [list 0 $width]
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -integer -unique $xs]
  append obstructions "    LAYER $layer ;\n"
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    set open {}
    foreach box $boxes {
      if {[lindex $box 0] <= $x1 && [lindex $box 2] >= $x2} {
        lappend open [list [lindex $box 1] [lindex $box 3]]
      }
    }
    foreach span [complement $open 0 $height] {
      lassign $span low high
      append obstructions "      RECT [microns $x1] [microns $low] [microns $x2] [microns $high] ;\n"
    }
  }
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

puts "abstract: [llength [merged $bands]] reserved M6 bands, [regexp -all {RECT} $obstructions] obstructions"
