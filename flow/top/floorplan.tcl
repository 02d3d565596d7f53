source [file dirname [info script]]/load.tcl

read_physical_views
read_verilog $::env(TOP_NETLIST)
link_design squilla_wbx

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap {value pitch} {
  return [expr {round(ceil($value / $pitch - 1e-9) * $pitch * 1000) / 1000.0}]
}

proc instances_of {master_name} {
  set found {}
  foreach instance [$::block getInsts] {
    if {[[$instance getMaster] getName] eq $master_name} {
      lappend found $instance
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# SIZES
set site_width 0.054
set row_height 0.270

set bank_groups [instances_of wbx_bank_group]
set fp_macros [instances_of fakeregfile_128x64]
if {[llength $bank_groups] != 4 || [llength $fp_macros] != 2} {
  error "floorplan: expected four bank groups and two FP register files, found [llength $bank_groups] and [llength $fp_macros]"
}
set group_master [[lindex $bank_groups 0] getMaster]
set group_width [microns [$group_master getWidth]]
set group_height [microns [$group_master getHeight]]
set fp_master [[lindex $fp_macros 0] getMaster]
set fp_width [microns [$fp_master getWidth]]
set fp_height [microns [$fp_master getHeight]]

# Rows keep this distance from every macro, which leaves room for the top's wires to reach the
# macro pins. The gap between two bank groups is exactly two such halos, so no row is left in it,
# and the groups stand one halo in from the die edge, outside the core.
set halo [expr {8 * $row_height}]
set gap [expr {2 * $halo}]
set margin $halo

# DIE
set die_height [snap [expr {2 * $group_height + $gap + 2 * $margin}] $row_height]
set die_width [snap [expr {2 * $die_height}] $site_width]
set core_margin [snap $margin $row_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

puts "floorplan: die $die_width x $die_height um, bank group $group_width x $group_height um, gap $gap um, margin $margin um"

# BANK GROUPS
# Group g sits west for g < 2 and north for odd g. The east pair is mirrored so that every pin
# edge faces the spine.
set north_y [expr {$margin + $group_height + $gap}]
foreach instance $bank_groups {
  regexp {(\d+)$} [$instance getName] -> group
  set west [expr {$group < 2}]
  set x [expr {$west ? $margin : $die_width - $margin - $group_width}]
  set y [expr {$group % 2 ? $north_y : $margin}]
  place_macro -macro_name [$instance getName] -location [list $x $y] -orientation [expr {$west ? "R0" : "MY"}]
}

# FP REGISTER FILES
# The pair stands in the middle of the spine, pin edges west towards the FP banks' logic, the
# second mirrored about the die's centre line.
set fp_x [expr {($die_width - $fp_width) / 2}]
set fp_south_y [expr {$die_height / 2 - $halo - $fp_height}]
set fp_north_y [expr {$die_height / 2 + $halo}]
place_macro -macro_name [[lindex $fp_macros 0] getName] -location [list $fp_x $fp_south_y] -orientation R0
place_macro -macro_name [[lindex $fp_macros 1] getName] -location [list $fp_x $fp_north_y] -orientation MX

foreach instance [concat $bank_groups $fp_macros] {
  $instance setPlacementStatus FIRM
  set box [$instance getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f to %.3f %.3f" [$instance getName] [$instance getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# RESERVED M6 BANDS
# The bank group's view leaves M6 open only in the bands kept for top buses and over its M6 supply
# pins, so the bands are the open spans of the outline that hold no supply pin.
set covered {}
foreach obstruction [$group_master getObstructions] {
  if {[[$obstruction getTechLayer] getName] ne "M6"} continue
  lappend covered [list [microns [$obstruction yMin]] [microns [$obstruction yMax]]]
}
if {![llength $covered]} {
  error "floorplan: the bank group's view marks no M6 obstruction, so its reserved bands are unknown"
}
set supplies {}
foreach terminal [$group_master getMTerms] {
  if {[$terminal getSigType] ni {POWER GROUND}} continue
  foreach pin [$terminal getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} continue
      lappend supplies [list [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
}
set open {}
set open_from 0.0
foreach span [lsort -real -index 0 $covered] {
  lassign $span low high
  if {$low > $open_from} {
    lappend open [list $open_from $low]
  }
  set open_from [expr {max($open_from, $high)}]
}
if {$open_from < $group_height} {
  lappend open [list $open_from $group_height]
}
set bands {}
foreach span $open {
  lassign $span low high
  set supplied 0
  foreach supply $supplies {
    if {[lindex $supply 0] < $high && [lindex $supply 1] > $low} {
      set supplied 1
    }
  }
  if {!$supplied} {
    lappend bands $span
  }
}

# Top tracks that lie inside a band of either bank group of a side, a half pitch clear of its edges
set m6 [$tech findLayer M6]
set m6_pitch [microns [$m6 getPitch]]
set m6_tracks [lmap y [[$block findTrackGrid $m6] getGridY] { microns $y }]
set crossing_tracks {}
foreach instance [lrange $bank_groups 0 1] {
  set group_y [microns [[$instance getBBox] yMin]]
  foreach band $bands {
    lassign $band low high
    foreach y $m6_tracks {
      if {$y >= $group_y + $low + $m6_pitch / 2 && $y <= $group_y + $high - $m6_pitch / 2} {
        lappend crossing_tracks $y
      }
    }
  }
}
set band_share [expr {[llength $crossing_tracks] / (2 * $group_height / $m6_pitch)}]
puts [format "floorplan: %d reserved M6 bands a bank group, %d crossing tracks a side (%.0f%% of M6)" \
  [llength $bands] [llength $crossing_tracks] [expr {100 * $band_share}]]

# PINS
proc bus_bits {names} {
  set bits {}
  foreach name $names {
    foreach port [lsort -dictionary [lmap bterm [$::block getBTerms] {
      set bterm_name [$bterm getName]
      if {$bterm_name ne $name && ![string match "$name\\\[*\\\]" $bterm_name]} continue
      set bterm_name
    }]] {
      lappend bits $port
    }
  }
  return $bits
}

# Spread the pins evenly over the crossing tracks, so that each bus leaves the edge as a band of
# straight wires over the bank groups
proc place_edge {pins x tracks} {
  set count [llength $pins]
  if {$count > [llength $tracks]} {
    error "floorplan: $count pins for [llength $tracks] crossing tracks"
  }
  set index 0
  foreach pin $pins {
    set track [lindex $tracks [expr {int($index * [llength $tracks] / $count)}]]
    place_pin -pin_name $pin -layer M6 -location [list $x $track] -pin_size {0.256 0.032} -force_to_die_boundary
    incr index
  }
}

# West: results and requests, requests in the middle, nearest the arbiter in the centre
set result_low {}
set result_high {}
for {set bus 0} {$bus < 8} {incr bus} {
  set bits {}
  foreach name {wb_valid wb_class} {
    lappend bits "$name\[$bus\]"
  }
  for {set bit 0} {$bit < 9} {incr bit} {
    lappend bits "wb_tag\[[expr {9 * $bus + $bit}]\]"
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend bits "wb_data\[[expr {64 * $bus + $bit}]\]"
  }
  if {$bus < 4} {
    lappend result_low {*}$bits
  } else {
    lappend result_high {*}$bits
  }
}
set requests {}
for {set port 0} {$port < 12} {incr port} {
  lappend requests "rq_valid\[$port\]" "rq_replay\[$port\]"
  for {set bit 0} {$bit < 9} {incr bit} {
    lappend requests "rq_tag\[[expr {9 * $port + $bit}]\]"
  }
}
place_edge [concat $result_low $requests $result_high] 0 $crossing_tracks

# East: operands and credits, credits in the middle
set operands_low {}
set operands_high {}
for {set port 0} {$port < 12} {incr port} {
  set bits [list "op_valid\[$port\]" "op_retry\[$port\]"]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend bits "op_data\[[expr {64 * $port + $bit}]\]"
  }
  if {$port < 6} {
    lappend operands_low {*}$bits
  } else {
    lappend operands_high {*}$bits
  }
}
place_edge [concat $operands_low [bus_bits {cr_free cr_ready}] $operands_high] $die_width $crossing_tracks

# South: scan out next to bank group 0, which ends the chains, and scan in at the other end.
# Clocks stand in the middle, below the clock roots.
set south [bus_bits {scan_out test_mode scan_en hresetn hsel htrans hwrite hsize hburst hprot haddr hwdata hready
  hrdata hreadyout hresp hclk core_clk scan_clk core_rst_n tck trst_n tms tdi tdo scan_in}]
set m5_tracks [lmap x [[$block findTrackGrid [$tech findLayer M5]] getGridX] { microns $x }]
set centre 0
while {[lindex $m5_tracks $centre] < $die_width / 2} {
  incr centre
}
set track [expr {$centre - 8 * [lsearch $south core_clk]}]
foreach pin $south {
  place_pin -pin_name $pin -layer M5 -location [list [lindex $m5_tracks $track] 0] -pin_size {0.024 0.256} \
    -force_to_die_boundary
  incr track 8
}

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "floorplan: pins left unplaced: $unplaced"
}

# ROWS AND TAPS
# The bank group's tap master, so that one tap cell serves the whole hierarchy: the layout check
# takes as taps the cells of the masters that a level places, and the bank groups' n-wells are
# tied by their own TAPCELL_ASAP7_75t_R cells. Both masters have the same footprint.
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

write_stage 2_1_floorplan
