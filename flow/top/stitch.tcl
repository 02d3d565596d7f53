source [file dirname [info script]]/load.tcl
source $platform/liberty_suppressions.tcl

read_timing_views
read_db $build/3_place.odb
read_constraints
set_routing_resources
credit_bank_group_clocks

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK DOMAINS
# Every scan flop takes the core clock mux's output or the AHB clock mux's output, directly or
# through a clock gate. Both pass shift_clk0 in shift mode.
# Kept modules join their cells' names with a slash, flattened ones with a dot
proc in_module {inst module} {
  return [regexp "^$module\[./\]" [$inst getName]]
}

proc mux_output {mux} {
  foreach inst [$::block getInsts] {
    if {![in_module $inst $mux]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![in_module [$load getInst] $mux]} {
          return $net
        }
      }
    }
  }
  error "stitch: found no output net of $mux"
}

set domain_nets [dict create]
dict set domain_nets [[mux_output u_core_clock_mux] getName] core
dict set domain_nets [[mux_output u_ahb_clock_mux] getName] ahb

proc domain_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![dict exists $::domain_nets [$net getName]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "stitch: [$inst getName] is clocked neither by the core nor by the AHB clock mux"
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return [dict get $::domain_nets [$net getName]]
}

# SCAN UNITS
# A synchronizer's first stage is followed in its chain by its own second stage, so that the
# first stage feeds nothing but the second and no chain ends on it
set flops {}
set stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops $inst
  if {[regexp {^(.*)\.(stage1|q)((?:\\?\[\d+\\?\])?)(?:\$.*)?$} [$inst getName] -> prefix stage index]} {
    dict set stages "$prefix$index" $stage $inst
  }
}
set flop_count [llength $flops]

set second_stages {}
set pairs {}
dict for {key found} $stages {
  if {![dict exists $found stage1]} continue
  if {![dict exists $found q]} {
    error "stitch: synchronizer stage [[dict get $found stage1] getName] has no second stage"
  }
  dict set pairs [dict get $found stage1] [dict get $found q]
  lappend second_stages [dict get $found q]
}

set units {}
foreach inst $flops {
  if {$inst in $second_stages} continue
  set members [list $inst]
  if {[dict exists $pairs $inst]} {
    lappend members [dict get $pairs $inst]
  }
  set domains [lsort -unique [lmap member $members { domain_of $member }]]
  if {[llength $domains] != 1} {
    error "stitch: the stages of [$inst getName] lie in two clock domains"
  }
  lappend units [list $members {*}[centre $inst] $domains]
}
if {[llength $units] < $chain_count} {
  error "stitch: [llength $units] scan units for $chain_count chains"
}

# REGIONS
# Four bands of equal count from south to north, each cut into four columns of equal count from
# west to east, give 16 regions, one a chain
proc equal_parts {items count} {
  set parts {}
  set total [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    lappend parts [lrange $items [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
  }
  return $parts
}

set regions {}
foreach band [equal_parts [lsort -integer -index 2 $units] 4] {
  foreach column [equal_parts [lsort -integer -index 1 $band] 4] {
    lappend regions $column
  }
}

# ORDER IN A REGION
# Strips of four rows from north to south, since the chains arrive from bank group 0 and leave for
# the scan_out ports on the south edge, crossed west to east and back. The AHB-domain flops go last,
# so that in shift mode no hop runs from the AHB tree to the core tree, whichever is the earlier;
# the hop after them goes to the port.
set strip_height [expr {4 * round(0.27 * $dbu)}]

proc serpentine {region} {
  global strip_height
  set strips {}
  foreach unit $region {
    dict lappend strips [expr {[lindex $unit 2] / $strip_height}] $unit
  }
  set order {}
  set eastward 1
  foreach key [lsort -integer -decreasing [dict keys $strips]] {
    set strip [lsort -integer -index 1 [dict get $strips $key]]
    if {!$eastward} {
      set strip [lreverse $strip]
    }
    lappend order {*}$strip
    set eastward [expr {!$eastward}]
  }
  set core_units [lsearch -all -inline -exact -index 3 $order core]
  set ahb_units [lsearch -all -inline -exact -index 3 $order ahb]
  return [concat $core_units $ahb_units]
}

# SCAN ENABLE
# The flops' scan enable gets a buffer of its own behind the port buffer, so that its tree leaves
# the clock muxes' select and the clock gates' test enables as they are
set enable_source [[$block findBTerm scan_en] getNet]
set pin_box [[lindex [$enable_source getBTerms] 0] getBBox]
set x [$pin_box xMin]
set y [$pin_box yMin]
set loads [$enable_source getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set port_buffer [[lindex $loads 0] getInst]
  set enable_source [[$port_buffer findITerm Y] getNet]
  lassign [centre $port_buffer] x y
}
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set enable_buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer]
$enable_buffer setLocation $x $y
$enable_buffer setPlacementStatus PLACED
set scan_enable [odb::dbNet_create $block scan_enable_flops]
[$enable_buffer findITerm A] connect $enable_source
[$enable_buffer findITerm Y] connect $scan_enable

# STITCHING
# Chain k runs from scan_in[k] through bank groups 3, 2, 1 and 0, whose scan_out[k] reaches the
# scan_out[k] port through buffers. The top's segment goes between bank group 0 and those buffers.
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain position instance"
puts $chain_file "# Each stage takes the previous stage's QN on SI, so every stage inverts the shifted data."
set lengths {}
set hop_length 0
set longest_hop 0
set stitched 0
set ahb_flops 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set group_pin [[$block findInst u_bank_group0] findITerm "scan_out\[$chain\]"]
  set port_net [$group_pin getNet]
  if {$port_net eq "NULL"} {
    error "stitch: u_bank_group0/scan_out\[$chain\] is not connected"
  }

  # The net must reach the chain's scan_out port through buffers alone
  set net $port_net
  while {[$net getBTerms] eq ""} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      error "stitch: u_bank_group0/scan_out\[$chain\] does not reach a port through buffers alone"
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[[lindex [$net getBTerms] 0] getName] ne "scan_out\[$chain\]"} {
    error "stitch: u_bank_group0/scan_out\[$chain\] reaches [[lindex [$net getBTerms] 0] getName]"
  }
  $group_pin disconnect
  set previous_net [odb::dbNet_create $block "u_bank_group0_scan_out_$chain"]
  $group_pin connect $previous_net

  lassign [$group_pin getAvgXY] -> previous_x previous_y
  set position 0
  foreach unit [serpentine [lindex $regions $chain]] {
    lassign $unit members x y domain
    foreach inst $members {
      set scan_in [$inst findITerm SI]
      set scan_select [$inst findITerm SE]
      if {[$scan_in getNet] ne "NULL" || [$scan_select getNet] ne "NULL"} {
        error "stitch: [$inst getName] is already stitched"
      }
      $scan_in connect $previous_net
      $scan_select connect $scan_enable

      lassign [centre $inst] x y
      set hop [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
      incr hop_length $hop
      set longest_hop [expr {max($longest_hop, $hop)}]
      set previous_x $x
      set previous_y $y

      set output_iterm [$inst findITerm QN]
      set previous_net [$output_iterm getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $output_iterm connect $previous_net
      }
      puts $chain_file "$chain $position [string map {\\ {}} [$inst getName]]"
      incr position
      incr stitched
      if {$domain eq "ahb"} {
        incr ahb_flops
      }
    }
  }

  # The last flop's output takes over the loads of the net that bank group 0 drove
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $previous_net
  }
  foreach bterm [$port_net getBTerms] {
    $bterm disconnect
    $bterm connect $previous_net
  }
  odb::dbNet_destroy $port_net
  set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set hop [expr {abs([$pin_box xMin] - $previous_x) + abs([$pin_box yMin] - $previous_y)}]
  set longest_hop [expr {max($longest_hop, $hop)}]
  incr hop_length $hop
  lappend lengths $position
}
close $chain_file

# LEFTOVERS
set open_pins 0
foreach inst $flops {
  foreach pin {SI SE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$stitched != $flop_count || $open_pins > 0} {
  error "stitch: $stitched of $flop_count flops stitched, $open_pins open scan pins"
}

# LEGALIZATION, SCAN ENABLE TREE AND HOPS
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $build/reports/3_stitch_setup.rpt

set summary [open $build/reports/3_stitch_summary.rpt w]
puts $summary "chains          $chain_count"
puts $summary "scan flops      $stitched ($ahb_flops on the AHB clock, [dict size $pairs] synchronizer pairs)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $summary [format "chain %-2d        %d flops" $chain [lindex $lengths $chain]]
}
puts $summary [format "hop length      %.1f um (longest %.1f um)" \
  [expr {double($hop_length) / $dbu}] [expr {double($longest_hop) / $dbu}]]
puts $summary [format "setup wns slow  %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
puts $summary [format "setup tns slow  %.1f ps" \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
puts $summary [format "hold wns fast   %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
close $summary
puts [exec cat $build/reports/3_stitch_summary.rpt]

write_stage 3_stitch
