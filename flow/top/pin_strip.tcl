set output $::env(VIEW_FILE)

read_db $::env(BANK_GROUP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set spacing [$m6 getSpacing]

# PIN STRIP
# The abstract leaves the strip along the pin edge open, as in abstract.tcl
set pin_edge [[$block getDieArea] dx]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_edge [expr {min($pin_edge, [$box xMin])}]
    }
  }
}
set reach [expr {$pin_edge - 2 * $spacing}]

# BANK GROUP METAL IN THE STRIP
# Wires and via pads up to M6, in the bank group's own coordinates. A shape on one of its own
# net's pins is left out, since the top's wire to that pin touches it by design.
proc add_strip_shape {layer x_min y_min x_max y_max pins} {
  global reach strip_shapes
  if {$x_max <= $reach || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 6} {
    return
  }
  foreach pin $pins {
    lassign $pin pin_layer pin_x_min pin_y_min pin_x_max pin_y_max
    if {$pin_layer eq $layer && $x_min < $pin_x_max && $x_max > $pin_x_min
        && $y_min < $pin_y_max && $y_max > $pin_y_min} {
      return
    }
  }
  lappend strip_shapes [list [$layer getName] [expr {max($x_min, $reach)}] $y_min $x_max $y_max]
}

set strip_shapes {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set pins {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $step]} {
      set shape [$step cget -shape]
      if {![$shape isVia]} {
        add_strip_shape [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $pins
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        add_strip_shape [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $pins
      }
    }
  }
}
set file [open $output w]
foreach shape $strip_shapes {
  puts $file $shape
}
close $file
puts "pin strip: [llength $strip_shapes] shapes of the bank group beyond [expr {$reach / double([$tech getDbUnitsPerMicron])}] um"
