# M6 CAPACITY OF THE RESERVED BANDS
#
# The global router halves a layer's capacity in every gcell that a hard macro's obstruction on
# the layer below spans (its transition-layer rule, meant for room around fat vias: every default
# via of this kit is wide enough to trigger it). The bank group's view covers its whole outline on
# M5, so the router counts 4 of the 8 or 9 M6 tracks of a gcell inside a reserved band, although
# the band is open in the view and its crossings need no via to M5. With no signal net routed, a
# probe of the clock-tree database showed 5 of the 9 M6 tracks of every band gcell over a bank
# group as used, against none at the same rows over the spine, and the congested gcells of the
# first global routes reported capacity 4.
#
# The real capacity comes back in two steps: M6 doubled everywhere, then halved again by region
# adjustments outside the bank groups' outlines. Over an outline only the bands have M6 capacity,
# so only they keep the doubling. The router's region adjustment treats the first and last rows
# and columns of a region coarsely and wraps round below zero where a gcell there has no
# capacity, which the supply straps cause, so the regions are slabs between the M6 straps, one
# gcell clear of them. The gcells along the straps and in the narrow margins at the die's edge
# keep the doubling: about 12% of the spine's M6 gcells, none of them over a bank group.
#
# Call after set_routing_resources.
proc restore_band_capacity {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m6 [[ord::get_db_tech] findLayer M6]
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  # Two M6 tracks off a strap, a gcell on the region's edge still has a free track
  set clearance [expr {2 * [$m6 getPitch]}]
  set gcell [expr {round(0.57 * $dbu)}]

  set groups {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] ne "wbx_bank_group"} continue
    set box [$instance getBBox]
    lappend groups [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $groups] != 4} {
    error "band capacity: expected four bank groups, found [llength $groups]"
  }

  # The die minus the groups' outlines, as rectangles: columns between the groups' x edges, each
  # cut by the groups that stand in it. Columns narrower than a few gcells are left out.
  set xs [lsort -integer -unique [concat [lindex $die_box 0] [lindex $die_box 2] \
    [lmap g $groups {lindex $g 0}] [lmap g $groups {lindex $g 2}]]]
  set open_areas {}
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    if {$x1 - $x0 < 4 * $gcell} continue
    set covered {}
    foreach g $groups {
      lassign $g gx0 gy0 gx1 gy1
      if {$gx0 <= $x0 && $gx1 >= $x1} {
        lappend covered [list $gy0 $gy1]
      }
    }
    set y [lindex $die_box 1]
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span low high
      if {$low > $y} {
        lappend open_areas [list $x0 $y $x1 $low]
      }
      set y [expr {max($y, $high)}]
    }
    if {$y < [lindex $die_box 3]} {
      lappend open_areas [list $x0 $y $x1 [lindex $die_box 3]]
    }
  }

  # M6 supply straps, as spans along y with the x range they cover
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m6} continue
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $straps]} {
    error "band capacity: no M6 supply strap found, so the slabs between them are unknown"
  }

  # The slabs also keep one gcell clear of the groups' outlines, whose view obstructs M6 up to the
  # edge outside the bands, so that the gcell that straddles an edge is left as it is
  set regions {}
  foreach area $open_areas {
    lassign $area x0 y0 x1 y1
    set x0 [expr {$x0 + $gcell}]
    set x1 [expr {$x1 - $gcell}]
    set blocked {}
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx1 > $x0 && $sx0 < $x1 && $sy1 > $y0 && $sy0 < $y1} {
        lappend blocked [list [expr {$sy0 - $clearance}] [expr {$sy1 + $clearance}]]
      }
    }
    set y [expr {$y0 + $gcell}]
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span low high
      if {$low - $y >= 2 * $gcell} {
        lappend regions [list $x0 $y $x1 $low]
      }
      set y [expr {max($y, $high)}]
    }
    if {$y1 - $gcell - $y >= 2 * $gcell} {
      lappend regions [list $x0 $y $x1 [expr {$y1 - $gcell}]]
    }
  }

  set_global_routing_layer_adjustment M6 -1.0
  foreach region $regions {
    set microns [lmap value $region { expr {double($value) / $dbu} }]
    set_global_routing_region_adjustment $microns -layer M6 -adjustment 0.5
  }
  puts "band capacity: M6 doubled, then halved again in [llength $regions] slabs outside the bank groups"
}
