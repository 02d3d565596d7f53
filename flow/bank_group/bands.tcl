# M6 signal wires of a routed DEF that touch a reserved band: a list of {net ymin ymax}
proc band_wires {def_file bands half_width} {
  set file [open $def_file]
  set in_nets 0
  set net ""
  set found {}
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^NETS \d+} $line]} {
      set in_nets 1
      continue
    }
    if {!$in_nets} continue
    if {$line eq "END NETS"} break
    if {[regexp {^- (\S+)} $line -> name]} {
      set net $name
    }
    if {![regexp {(?:ROUTED|NEW) (\S+) (.*)$} $line -> layer rest] || $layer ne "M6"} continue

    set ys {}
    set y ""
    regsub {RECT \([^)]*\)} $rest {} points
    foreach {all point_y} [regexp -all -inline {\(\s*\S+\s+(\S+)[^)]*\)} $points] {
      if {$point_y ne "*"} {
        set y $point_y
      }
      lappend ys $y
    }
    if {![llength $ys]} continue
    set low [expr {[tcl::mathfunc::min {*}$ys] - $half_width}]
    set high [expr {[tcl::mathfunc::max {*}$ys] + $half_width}]
    if {[regexp {RECT \(\s*\S+\s+(\S+)\s+\S+\s+(\S+)\s*\)} $rest -> rect_low rect_high]} {
      set base [lindex $ys 0]
      set low [expr {min($low, $base + $rect_low)}]
      set high [expr {max($high, $base + $rect_high)}]
    }
    foreach band $bands {
      lassign $band band_low band_high
      if {$low < $band_high && $high > $band_low} {
        lappend found [list $net $low $high]
      }
    }
  }
  close $file
  return $found
}

# The reserved bands, from the floorplan's M6 obstructions, in database units
proc m6_bands {block} {
  set m6 [[ord::get_db_tech] findLayer M6]
  set bands {}
  set die [$block getDieArea]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  if {![llength $bands]} {
    error "the block has no M6 obstruction, so its reserved bands are unknown"
  }
  return $bands
}
