set database_file build/bank_group/3_place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database_file $::env(CHECK_DATABASE)
}
set synthesis_report build/bank_group/reports/synth_stat.txt
if {[info exists ::env(CHECK_SYNTHESIS_REPORT)]} {
  set synthesis_report $::env(CHECK_SYNTHESIS_REPORT)
}
set abstract_file build/bank_group/reports/3_place_abstract.lef
if {[info exists ::env(CHECK_ABSTRACT)]} {
  set abstract_file $::env(CHECK_ABSTRACT)
}

# TARGETS
set starting_utilization 46.0
set utilization_tolerance 1.0
set placed_utilization_limit 62.0
set pin_side_keepout 1.0
set row_keepout 0.27
set buffer_strip 4.0
set reserved_fraction [expr {1.0 / 3.0}]

set failures 0
proc verdict {passed message} {
  global failures
  if {$passed} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

if {[catch {
  read_db $database_file
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # OUTLINE
  verdict [expr {abs([$die dy] - 2 * [$die dx]) <= 1}] \
    [format "outline %.3f x %.3f um is a 2:1 portrait rectangle" [microns [$die dx]] [microns [$die dy]]]

  # UTILIZATION
  # The starting figure takes the synthesized cells from the synthesis report and the macros
  # from the layout, over the core of the placed block.
  set report [open $synthesis_report]
  set text [read $report]
  close $report
  if {![regexp {Chip area for module '\\wbx_bank_group': ([0-9.]+)} $text -> chip_area]} {
    error "no chip area in $synthesis_report"
  }
  if {![regexp {\n\s*(\d+)\s+([0-9.eE+]+)\s+fakeregfile_64x64\s*\n} $text -> macro_count macro_library_area]} {
    error "no register file line in $synthesis_report"
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set macro_area 0.0
  set placed_area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set placed_area [expr {$placed_area + $area}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    }
  }
  set starting [expr {100.0 * ($chip_area - $macro_library_area + $macro_area) / $core_area}]
  verdict [expr {abs($starting - $starting_utilization) <= $utilization_tolerance}] \
    [format "starting utilization %.1f%% within %.1f of %.1f%%" $starting $utilization_tolerance $starting_utilization]
  set placed [expr {100.0 * $placed_area / $core_area}]
  verdict [expr {$placed <= $placed_utilization_limit}] \
    [format "placed utilization %.1f%% at most %.1f%%" $placed $placed_utilization_limit]

  # REGISTER FILES
  verdict [expr {[llength $macros] == 2 && $macro_count == 2}] "two register files ([llength $macros] placed)"
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    verdict [expr {[$macro getOrient] eq "MY"}] "$name is turned MY ([$macro getOrient])"
    verdict [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$macro getPlacementStatus])"
    verdict [expr {[$box xMin] == [$core xMin]}] "$name stands against the west edge of the core"

    set pins_east 0
    set pins_other 0
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      if {[[$iterm getBBox] xMax] == [$box xMax]} {
        incr pins_east
      } else {
        incr pins_other
      }
    }
    verdict [expr {$pins_east > 0 && $pins_other == 0}] "$name has its $pins_east signal pins on its east edge ($pins_other elsewhere)"

    if {[regexp {g_bank\\?\[(\d)} $name -> bank]} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set south [expr {$centre < $middle}]
      verdict [expr {$south == ($bank == 0)}] "$name of bank $bank sits in the [expr {$bank == 0 ? "south" : "north"}] half"
    } else {
      verdict 0 "$name belongs to no bank"
    }

    # KEEP-OUT
    set x1 [$box xMin]
    set x2 [expr {[$box xMax] + round($pin_side_keepout * $dbu)}]
    set y1 [expr {[$box yMin] - round($row_keepout * $dbu)}]
    set y2 [expr {[$box yMax] + round($row_keepout * $dbu)}]
    set intruders 0
    foreach inst [$block getInsts] {
      if {$inst eq $macro} continue
      if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
        incr intruders
      }
    }
    verdict [expr {$intruders == 0}] \
      "$name keeps $pin_side_keepout um on its pin side and $row_keepout um above and below free of cells ($intruders inside)"

    set strip 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 \
          && [$area xMin] >= [$box xMax] && [$area xMin] <= $x2 + round(0.5 * $dbu) \
          && [$area getDX] >= round($buffer_strip * $dbu) && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
        set strip 1
      }
    }
    verdict $strip "$name has a partial placement blockage of $buffer_strip um or more in front of its pins"
  }

  # RESERVED M6 BANDS
  set m6 [$tech findLayer M6]
  set bands {}
  set band_height 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m6} continue
    if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      lappend bands [list [$box yMin] [$box yMax]]
      incr band_height [$box getDY]
    }
  }
  set reserved_tracks [expr {$band_height / [$m6 getPitch]}]
  set all_tracks [expr {[$die dy] / [$m6 getPitch]}]
  verdict [expr {$reserved_tracks >= floor($all_tracks * $reserved_fraction)}] \
    "[llength $bands] M6 bands across the block reserve $reserved_tracks of $all_tracks M6 tracks"

  set band_intrusions 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m6} continue
        foreach band $bands {
          if {[overlaps $box [$die xMin] [lindex $band 0] [$die xMax] [lindex $band 1]]} {
            incr band_intrusions
          }
        }
      }
    }
  }

  # ROUTING LAYERS
  set lowest [$tech findRoutingLayer [$block getMinRoutingLayer]]
  set highest [$tech findRoutingLayer [$block getMaxRoutingLayer]]
  verdict [expr {$lowest ne "NULL" && $highest ne "NULL" && [$highest getName] eq "M6"}] \
    "routing layers [$lowest getName] to [$highest getName] end at M6"

  # PINS
  set not_east 0
  set wrong_layer 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      incr not_east
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[$box xMax] != [$die xMax]} {
          incr not_east
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M4 M6}} {
          incr wrong_layer
        }
        if {$layer eq "M6"} {
          foreach band $bands {
            if {[overlaps $box [$die xMin] [lindex $band 0] [$die xMax] [lindex $band 1]]} {
              incr band_intrusions
            }
          }
        }
      }
    }
  }
  verdict [expr {$not_east == 0}] "every signal pin lies on the east edge ($not_east elsewhere)"
  verdict [expr {$wrong_layer == 0}] "signal pins use M4 and M6 only ($wrong_layer on other layers)"
  verdict [expr {$band_intrusions == 0}] "no pin, strap or wire on M6 inside the reserved bands ($band_intrusions found)"

  proc pin_y {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set misplaced 0
  foreach bank {0 1} {
    set names [list "rd_en\[$bank\]" "cr_free\[$bank\]" "err_drop\[$bank\]" "rd_index\[[expr {6 * $bank}]\]" "rd_data\[[expr {64 * $bank}]\]" "rd_data\[[expr {64 * $bank + 63}]\]"]
    foreach name $names {
      if {([pin_y $block $name] < $middle) != ($bank == 0)} {
        incr misplaced
      }
    }
  }
  verdict [expr {$misplaced == 0}] "each bank's request, read and credit pins face its own half ($misplaced astray)"
  verdict [expr {abs([pin_y $block clk] - $middle) <= $dbu}] [format "clk is within 1 um of the middle (%.2f um off)" [microns [expr {[pin_y $block clk] - $middle}]]]

  # ABSTRACT
  # The abstract must cover the whole outline on M1 to M5 and on M6 outside the reserved bands,
  # with its obstructions and pins together, and leave every signal pin open. A pin may keep one
  # spacing clear around it, so that the top's wire onto it meets no obstruction.
  read_lef -library $abstract_file
  set abstract ""
  foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster [$block getName]]
    if {$found ne "NULL"} {
      set abstract $found
    }
  }
  if {$abstract eq ""} {
    error "$abstract_file has no macro [$block getName]"
  }
  verdict [expr {[$abstract getWidth] == [$die dx] && [$abstract getHeight] == [$die dy]}] \
    [format "abstract outline %.3f x %.3f um matches the die" [microns [$abstract getWidth]] [microns [$abstract getHeight]]]

  set shapes {}
  set obstructions {}
  foreach box [$abstract getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict lappend obstructions $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set signal_pins {}
  foreach mterm [$abstract getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        # The abstract opens each pin by its layer's wide-metal spacing, the spacing that a router
        # keeps from an obstruction, and the block's pin strip keeps its own metal as far away
        set wide [expr {[$die dx] + [$die dy]}]
        set spacing [[$box getTechLayer] getSpacing $wide $wide]
        dict lappend shapes $layer [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
          [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
        if {[$mterm getSigType] ni {POWER GROUND}} {
          lappend signal_pins [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  proc merged_spans {spans} {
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

  # Uncovered area of the required spans of y, in square database units, column by column
  proc uncovered_area {rects width required} {
    set xs [list 0 $width]
    foreach rect $rects {
      lappend xs [lindex $rect 0] [lindex $rect 2]
    }
    set xs [lsort -integer -unique $xs]
    set area 0
    foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
      if {$x1 < 0 || $x2 > $width || $x2 <= $x1} continue
      set covered [merged_spans [lmap rect $rects {
        expr {[lindex $rect 0] <= $x1 && [lindex $rect 2] >= $x2 ? [list [lindex $rect 1] [lindex $rect 3]] : [continue]}
      }]]
      foreach span $required {
        lassign $span low high
        set missing [expr {$high - $low}]
        foreach piece $covered {
          set missing [expr {$missing - max(0, min($high, [lindex $piece 1]) - max($low, [lindex $piece 0]))}]
        }
        set area [expr {$area + wide($missing) * ($x2 - $x1)}]
      }
    }
    return $area
  }

  set band_spans [merged_spans [lmap band $bands { list [lindex $band 0] [lindex $band 1] }]]
  set m6_required {}
  set low 0
  foreach band $band_spans {
    if {[lindex $band 0] > $low} {
      lappend m6_required [list $low [lindex $band 0]]
    }
    set low [lindex $band 1]
  }
  if {$low < [$die dy]} {
    lappend m6_required [list $low [$die dy]]
  }
  foreach layer {M1 M2 M3 M4 M5 M6} {
    set required [expr {$layer eq "M6" ? $m6_required : [list [list 0 [$die dy]]]}]
    set rects [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}]
    set hole [uncovered_area $rects [$die dx] $required]
    verdict [expr {$hole == 0}] [format "abstract covers the outline on %s%s (%.4f um2 open)" $layer \
      [expr {$layer eq "M6" ? " outside the bands" : ""}] [expr {double($hole) / $dbu / $dbu}]]
  }

  set covered_pins 0
  foreach pin $signal_pins {
    lassign $pin layer x1 y1 x2 y2
    if {![dict exists $obstructions $layer]} continue
    foreach rect [dict get $obstructions $layer] {
      if {[lindex $rect 0] < $x2 && [lindex $rect 2] > $x1 && [lindex $rect 1] < $y2 && [lindex $rect 3] > $y1} {
        incr covered_pins
        break
      }
    }
  }
  verdict [expr {[llength $signal_pins] > 0 && $covered_pins == 0}] \
    "every signal pin of the abstract stays open ([llength $signal_pins] pins, $covered_pins under an obstruction)"

  # SCAN FLOPS
  set scan_flops 0
  set plain_flops 0
  set floating 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr scan_flops
      foreach pin {SI SE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
          incr floating
        }
      }
    } elseif {[string match DFF* $master]} {
      incr plain_flops
    }
  }
  verdict [expr {$scan_flops > 0 && $plain_flops == 0}] "every flop is a scan flop ($scan_flops scan, $plain_flops plain)"
  verdict [expr {$floating == 0}] "every scan flop has SI and SE connected ($floating open)"
} message]} {
  puts "FAIL: the check could not run: $message"
  incr failures
}

if {$failures > 0} {
  puts "floorplan check FAILED: $failures item(s)"
  exit 1
}
puts "floorplan check passed"
exit 0
