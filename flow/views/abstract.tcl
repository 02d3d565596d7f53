set output $::env(VIEW_FILE)

read_db $::env(VIEW_DATABASE)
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

# PINS
# Signal pins sit on the die edge and supply pins on the top of the grid. Every pin stays open
# with one spacing around it, so that the wire or via that the chip lands on it meets no
# obstruction.
set openings {}
set top_layer 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      set xmin [expr {[$box xMin] - [$die xMin]}]
      set ymin [expr {[$box yMin] - [$die yMin]}]
      set xmax [expr {[$box xMax] - [$die xMin]}]
      set ymax [expr {[$box yMax] - [$die yMin]}]
      if {[$bterm getSigType] ni {POWER GROUND} && $xmin > 0 && $ymin > 0 && $xmax < $width && $ymax < $height} {
        error "abstract: pin [$bterm getName] touches no edge of the die"
      }
      dict lappend openings [$layer getName] [list [expr {max(0, $xmin - $spacing)}] [expr {max(0, $ymin - $spacing)}] \
        [expr {min($width, $xmax + $spacing)}] [expr {min($height, $ymax + $spacing)}]]
      set top_layer [expr {max($top_layer, [$layer getRoutingLevel])}]
    }
  }
}

# OBSTRUCTIONS
# Every routing layer up to the supply pins' is the block's own over the whole outline, so that
# every shape of the block lies under the abstract. Column by column, whatever no opening covers
# is obstructed.
set obstructions "  OBS\n"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_layer} continue
  set name [$layer getName]
  set boxes [expr {[dict exists $openings $name] ? [dict get $openings $name] : {}}]
  set xs [list 0 $width]
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -integer -unique $xs]
  append obstructions "    LAYER $name ;\n"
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

# SUPPLY PINS
# The chip lands its supply on these pins, so each supply terminal must come out as a pin of its
# own use, POWER or GROUND
foreach bterm [$block getBTerms] {
  set use [$bterm getSigType]
  if {$use ni {POWER GROUND}} continue
  if {![regexp "\n  PIN [$bterm getName]\n\[^\n\]*\n    USE $use ;" $text]} {
    error "abstract: write_abstract_lef gave no $use pin [$bterm getName]"
  }
}

# The tool's own obstructions are replaced, since they follow the drawn shapes and leave gaps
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

puts "abstract: [llength [$block getBTerms]] pins, obstructions on [llength [regexp -all -inline {LAYER \S+ ;\n      RECT} $obstructions]] layers, [regexp -all {RECT} $obstructions] rectangles"
