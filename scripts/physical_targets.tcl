# TARGETS
set slvt_limit 32.0
set hold_area_limit 8.0
set starting_utilization 46.0
set starting_tolerance 0.5
set expected_macros {
  wbx_bank_group {fakeregfile_64x64 2}
  squilla_wbx {wbx_bank_group 4 fakeregfile_128x64 2}
}

# Hold repair names its buffers hold1, hold2 and on (RepairHold::makeHoldDelay in OpenROAD), the
# top's global-route top-up hold_gr_N and its ECO hold_eco_N. A cell of another kind under such a
# name counts as a miss, since the pattern would then be unsafe.
set hold_pattern {^hold(_gr_|_eco_)?[0-9]+$}
set buffer_pattern {^(BUF|HB)[^_]*_ASAP7_75t_}

set failures 0
set rows {}

proc row {figure value {target ""} {passed ""}} {
  global rows failures
  if {$passed eq ""} {
    set result ""
  } elseif {$passed} {
    set result pass
  } else {
    set result FAIL
    incr failures
  }
  lappend rows [list $figure $value $target $result]
}

proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Logic cells exclude taps, fill and decap. Macros are counted apart.
proc area_census {block} {
  set dbu [$block getDbUnitsPerMicron]
  set census [dict create cells 0 cell_area 0.0 slvt 0 taps 0 tap_area 0.0 macro_area 0.0 macros {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master $dbu]
    if {[$master isBlock]} {
      dict set census macro_area [expr {[dict get $census macro_area] + $area}]
      dict lappend census macros $inst
      continue
    }
    switch -- [$master getType] {
      CORE - CORE_TIEHIGH - CORE_TIELOW - CORE_ANTENNACELL {
        dict incr census cells
        dict set census cell_area [expr {[dict get $census cell_area] + $area}]
        if {[string match *_SL [$master getName]]} {
          dict incr census slvt
        }
      }
      CORE_WELLTAP {
        dict incr census taps
        dict set census tap_area [expr {[dict get $census tap_area] + $area}]
      }
    }
  }
  return $census
}

proc core_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
}

if {[catch {
  # DATABASE
  # A database opened with openroad -db comes first, then PHYSICAL_DATABASE
  set database_file ""
  if {[ord::get_db_block] eq "NULL"} {
    if {![info exists ::env(PHYSICAL_DATABASE)] || $::env(PHYSICAL_DATABASE) eq ""} {
      error "no database: open one with -db or name it in PHYSICAL_DATABASE"
    }
    set database_file $::env(PHYSICAL_DATABASE)
    if {![file readable $database_file]} {
      error "cannot read $database_file"
    }
    read_db $database_file
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "the database holds no block"
  }
  set design [$block getName]
  if {![dict exists $expected_macros $design]} {
    error "design $design is neither wbx_bank_group nor squilla_wbx"
  }
  puts "physical targets: $design from [expr {$database_file eq "" ? "the -db database" : $database_file}]"

  set census [area_census $block]
  set cells [dict get $census cells]
  set cell_area [dict get $census cell_area]
  if {$cells == 0 || $cell_area <= 0.0} {
    error "the database holds no logic cells"
  }

  # UTILIZATION
  # Taps and macros count as used area, as in the sign-off placement figures
  set core [core_area $block]
  set used [expr {$cell_area + [dict get $census tap_area] + [dict get $census macro_area]}]
  row "logic cells" [format "%d" $cells]
  row "cell area" [format "%.1f um2" $cell_area]
  row "core area" [format "%.1f um2" $core]
  row "utilization" [format "%.1f%%" [expr {100.0 * $used / $core}]]

  # The starting figure is read from the floorplan, before taps, repair and the clock tree. The core
  # width steps by whole rows, which moves it by up to 0.2 points.
  if {$design eq "wbx_bank_group"} {
    if {[info exists ::env(PHYSICAL_FLOORPLAN)] && $::env(PHYSICAL_FLOORPLAN) ne ""} {
      set floorplan_file $::env(PHYSICAL_FLOORPLAN)
    } elseif {$database_file ne ""} {
      set floorplan_file [file join [file dirname $database_file] 2_floorplan.odb]
    } else {
      set floorplan_file build/bank_group/2_floorplan.odb
    }
    if {![file readable $floorplan_file]} {
      error "cannot read the floorplan database $floorplan_file"
    }
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_file
    set floorplan_block [[$floorplan_db getChip] getBlock]
    if {[$floorplan_block getName] ne $design} {
      error "$floorplan_file holds [$floorplan_block getName], not $design"
    }
    set start [area_census $floorplan_block]
    set starting [expr {100.0 * ([dict get $start cell_area] + [dict get $start macro_area]) / [core_area $floorplan_block]}]
    row "starting utilization" [format "%.1f%%" $starting] [format "%.1f +- %.1f%%" $starting_utilization $starting_tolerance] \
      [expr {abs($starting - $starting_utilization) <= $starting_tolerance}]
    odb::dbDatabase_destroy $floorplan_db
  }

  # THRESHOLD FLAVOURS
  set slvt [dict get $census slvt]
  row "SLVT cells" [format "%d, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]] [format "at most %.0f%%" $slvt_limit] \
    [expr {100.0 * $slvt <= $slvt_limit * $cells}]

  # HOLD BUFFERS
  set hold_count 0
  set hold_area 0.0
  set not_buffers {}
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![regexp $hold_pattern [$inst getName]]} continue
    set master [$inst getMaster]
    if {![regexp $buffer_pattern [$master getName]]} {
      lappend not_buffers "[$inst getName] ([$master getName])"
      continue
    }
    incr hold_count
    set hold_area [expr {$hold_area + [master_area $master $dbu]}]
  }
  if {[llength $not_buffers] > 0} {
    row "hold names on other cells" "[llength $not_buffers]: [lrange $not_buffers 0 2]" "none" 0
  }
  row "hold buffers" [format "%d, %.1f um2, %.2f%%" $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]] \
    [format "under %.0f%% of cell area" $hold_area_limit] [expr {100.0 * $hold_area < $hold_area_limit * $cell_area}]

  # MACROS
  set found [dict create]
  foreach inst [dict get $census macros] {
    dict incr found [[$inst getMaster] getName]
  }
  dict for {name count} [dict get $expected_macros $design] {
    set placed [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]
    row "$name macros" $placed $count [expr {$placed == $count}]
    dict unset found $name
  }
  dict for {name count} $found {
    row "$name macros" $count 0 0
  }
} message]} {
  puts "FAIL: the check could not run: $message"
  exit 1
}

# TABLE
set widths {0 0 0 0}
set header {figure value target result}
foreach line [concat [list $header] $rows] {
  set index 0
  foreach field $line {
    lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
    incr index
  }
}
set format [join [lmap width $widths {string cat "%-" $width s}] "  "]
puts [format $format {*}$header]
puts [string repeat - [expr {[tcl::mathop::+ {*}$widths] + 6}]]
foreach line $rows {
  puts [string trimright [format $format {*}$line]]
}

if {$failures > 0} {
  puts "physical targets FAILED: $failures item(s)"
  exit 1
}
puts "physical targets passed"
exit 0
