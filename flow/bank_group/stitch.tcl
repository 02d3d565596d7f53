source [file dirname [info script]]/libraries.tcl
set build_dir $::env(BANK_GROUP_BUILD)
set report_dir $build_dir/reports

read_db $build_dir/3_place.odb

# CONSTRAINTS
set ::SIGNOFF_MODE flow
read_sdc $::env(BANK_GROUP_SDC)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "stitch: $flop_count scan flops for $chain_count chains"
}

# REGIONS
# Eight bands of equal flop count from south to north, each split at its median x into a west
# and an east region, give 16 regions of equal count, one a chain
proc equal_parts {items count} {
  set parts {}
  set total [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    lappend parts [lrange $items [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
  }
  return $parts
}

set regions {}
foreach band [equal_parts [lsort -integer -index 2 $flops] [expr {$chain_count / 2}]] {
  foreach half [equal_parts [lsort -integer -index 1 $band] 2] {
    lappend regions $half
  }
}

# ORDER IN A REGION
# Strips of four rows, crossed east to west and back, starting from the strip nearest the
# scan pins in the middle of the east edge
set row_height [expr {round(0.27 * $dbu)}]
set strip_height [expr {4 * $row_height}]
set middle [expr {[[$block getDieArea] dy] / 2}]

proc serpentine {region} {
  global strip_height middle
  set strips {}
  foreach flop $region {
    dict lappend strips [expr {[lindex $flop 2] / $strip_height}] $flop
  }
  set keys [lsort -integer [dict keys $strips]]
  set sum 0
  foreach flop $region {
    incr sum [lindex $flop 2]
  }
  if {$sum / [llength $region] < $middle} {
    set keys [lreverse $keys]
  }
  set order {}
  set westward 1
  foreach key $keys {
    set strip [lsort -integer -index 1 [dict get $strips $key]]
    if {$westward} {
      set strip [lreverse $strip]
    }
    set order [concat $order $strip]
    set westward [expr {!$westward}]
  }
  return $order
}

# PORT NETS
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  return [$bterm getNet]
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

proc drop_tie_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_tie $inst] && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      return
    }
  }
}

# Scan enable is taken behind its port buffer, which already drives the clock gates
set scan_enable [port_net scan_en]
set enable_loads [$scan_enable getITerms]
if {[llength $enable_loads] == 1} {
  set buffer [[lindex $enable_loads 0] getInst]
  if {[string match BUF* [[$buffer getMaster] getName]]} {
    set scan_enable [[$buffer findITerm Y] getNet]
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# ONE CLOCK
# Every scan flop takes the port clock, directly or through a clock gate on it
set clock_net [port_net clk]
foreach flop $flops {
  set net [[[lindex $flop 0] findITerm CLK] getNet]
  if {$net eq $clock_net} continue
  set gate [driver_of $net]
  if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]
      || [[[$gate getInst] findITerm CLK] getNet] ne $clock_net} {
    error "stitch: [[lindex $flop 0] getName] is not clocked from the port clk"
  }
}

# STITCHING
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain position instance"
puts $chain_file "# Each stage takes the previous stage's QN on SI, so every stage inverts the shifted data."
set hop_length 0
set longest_hop 0
set lengths {}
set removed_ties 0
set stitched 0
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [serpentine [lindex $regions $chain]]
  lappend lengths [llength $order]

  # Chain input behind a buffer at the port
  set input_net [port_net "scan_in\[$chain\]"]
  if {[llength [$input_net getITerms]] > 0} {
    error "stitch: scan_in\[$chain\] already drives [llength [$input_net getITerms]] pins"
  }
  set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  $input_buffer setLocation [expr {[$pin_box xMin] - [$buffer_master getWidth]}] [$pin_box yMin]
  $input_buffer setPlacementStatus PLACED
  set previous_net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$input_buffer findITerm A] connect $input_net
  [$input_buffer findITerm Y] connect $previous_net
  set previous_x [$pin_box xMin]
  set previous_y [$pin_box yMin]

  set position 0
  foreach flop $order {
    lassign $flop inst x y
    set name [$inst getName]
    set scan_in [$inst findITerm SI]
    set scan_select [$inst findITerm SE]
    set tie_net [$scan_in getNet]
    $scan_in disconnect
    $scan_select disconnect
    if {$tie_net ne "NULL"} {
      if {[llength [$tie_net getITerms]] == 1} {
        incr removed_ties
      }
      drop_tie_net $tie_net
    }
    $scan_in connect $previous_net
    $scan_select connect $scan_enable

    set hop [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    incr hop_length $hop
    set longest_hop [expr {max($longest_hop, $hop)}]
    set previous_x $x
    set previous_y $y

    set output_iterm [$inst findITerm QN]
    set previous_net [$output_iterm getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block ${name}_scan_out]
      $output_iterm connect $previous_net
    }
    puts $chain_file "$chain $position [string map {\\ {}} $name]"
    incr position
    incr stitched
  }

  # Chain output through the port's buffer, which synthesis had tied low
  set output_net [port_net "scan_out\[$chain\]"]
  set driver [driver_of $output_net]
  if {$driver ne "NULL" && [is_tie [$driver getInst]]} {
    $driver disconnect
    odb::dbInst_destroy [$driver getInst]
    set driver NULL
  }
  if {$driver eq "NULL"} {
    set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set output_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    $output_buffer setLocation [expr {[$pin_box xMin] - [$buffer_master getWidth]}] [$pin_box yMin]
    $output_buffer setPlacementStatus PLACED
    [$output_buffer findITerm Y] connect $output_net
  } else {
    set output_buffer [$driver getInst]
    if {![string match BUF* [[$output_buffer getMaster] getName]]} {
      error "stitch: scan_out\[$chain\] is driven by [$output_buffer getName], not a buffer"
    }
  }
  set buffer_input [$output_buffer findITerm A]
  set tie_net [$buffer_input getNet]
  if {$tie_net ne "NULL"} {
    $buffer_input disconnect
    drop_tie_net $tie_net
  }
  $buffer_input connect $previous_net
}
close $chain_file

# LEFTOVERS
set unstitched 0
set tied 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *_scan_tie [$inst getName]]} {
    incr tied
  }
  if {![string match SDFH* [$master getName]]} continue
  foreach pin {SI SE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      incr unstitched
    }
  }
}
if {$stitched != $flop_count || $unstitched > 0 || $tied > 0} {
  error "stitch: $stitched of $flop_count flops stitched, $unstitched open scan pins, $tied scan tie cells left"
}

# LEGALIZATION AND SCAN ENABLE TREE
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
set summary [open $report_dir/3_stitch_summary.rpt w]
puts $summary "chains          $chain_count"
puts $summary "scan flops      $stitched"
puts $summary "chain lengths   [lsort -integer -unique $lengths]"
puts $summary "removed ties    $removed_ties"
puts $summary [format "hop length      %.1f um (longest %.1f um)" \
  [expr {double($hop_length) / $dbu}] [expr {double($longest_hop) / $dbu}]]
puts $summary [format "setup wns slow  %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
puts $summary [format "hold wns fast   %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
close $summary
puts [exec cat $report_dir/3_stitch_summary.rpt]

write_db $build_dir/3_stitch.odb
