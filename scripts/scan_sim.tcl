set segments $::env(SCAN_SIM_SEGMENTS)
set chain_count 16

# CHAIN FILES
# Each segment is {name instance_path shift_phase chain_file}, listed from scan_in to scan_out
proc read_chains {path} {
  if {![file readable $path]} {
    error "scan_sim: no chain file $path"
  }
  set stream [open $path r]
  set chains [dict create]
  set line_number 0
  while {[gets $stream line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position instance]} {
      error "scan_sim: $path line $line_number is not 'chain position instance': $line"
    }
    dict lappend chains $chain [list $position $instance]
  }
  close $stream

  for {set chain 0} {$chain < $::chain_count} {incr chain} {
    if {![dict exists $chains $chain]} {
      error "scan_sim: $path has no chain $chain"
    }
    set position 0
    foreach stage [dict get $chains $chain] {
      if {[lindex $stage 0] != $position} {
        error "scan_sim: $path chain $chain has position [lindex $stage 0] where $position was expected"
      }
      incr position
    }
  }
  if {[dict size $chains] != $::chain_count} {
    error "scan_sim: $path has [dict size $chains] chains, not $::chain_count"
  }
  return $chains
}

set segment_chains {}
foreach segment $segments {
  lappend segment_chains [read_chains [lindex $segment 3]]
}

# NETLIST
# The segment at the bench's top instance is the database's own, and its chain file must name every
# scan flop once
set own [lsearch -all -exact -index 1 $segments dut]
if {[llength $own] != 1} {
  error "scan_sim: [llength $own] segments stand at the bench's top instance dut, not one"
}
read_db $::env(SCAN_SIM_DATABASE)
set block [ord::get_db_block]

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [string map {\\ {}} [$inst getName]] 0
  }
}
dict for {chain stages} [lindex $segment_chains $own] {
  foreach stage $stages {
    set instance [lindex $stage 1]
    if {![dict exists $scan_flops $instance]} {
      error "scan_sim: chain $chain lists $instance, which is no scan flop of [$block getName]"
    }
    dict incr scan_flops $instance
  }
}
dict for {instance count} $scan_flops {
  if {$count != 1} {
    error "scan_sim: scan flop $instance of [$block getName] stands in its chain file $count times"
  }
}

set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]
        || [string match {DECAP*} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(SCAN_SIM_NETLIST)

# CELL MODELS
# The kit's models exist in RVT only, and the other flavours differ only in timing, so they are
# renamed copies. Flop and latch outputs get 10 ps, which is less than any shift phase spacing, so
# every clock tree settles in zero time before a flop output moves and no edge races its data.
set cell_dir [file dirname $::env(SCAN_SIM_NETLIST)]/cells
file mkdir $cell_dir
set model_files {}
foreach source [glob $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v] {
  set stream [open $source r]
  set text [read $stream]
  close $stream
  regsub -all {buf \((QN?), (int_fwire_IQN?)\);} $text {buf #(0.01) (\1, \2);} text

  # Icarus ignores timing checks and path delays, so their gates only cost events. The delayed
  # copies of the inputs that the checks would drive become the inputs themselves.
  regsub -all {// Timing\n.*?endspecify\n} $text {} text
  regsub -all {delayed_} $text {} text
  foreach flavour {R L SL} {
    set copy $cell_dir/[string map [list _RVT_ _${flavour}VT_] [file tail $source]]
    set stream [open $copy w]
    puts -nonewline $stream [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavour]
    close $stream
    lappend model_files $copy
  }
}
set stream [open $cell_dir.f w]
puts $stream [join [lsort $model_files] \n]
close $stream

# CHAIN TABLES FOR THE BENCH
proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

set segment_count [llength $segments]
set most_stages 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stages 0
  foreach chains $segment_chains {
    incr stages [llength [dict get $chains $chain]]
  }
  set most_stages [expr {max($most_stages, $stages)}]
}

set stream [open $::env(SCAN_SIM_TABLES) w]
puts $stream "// Written by scripts/scan_sim.tcl from [join [lsort -unique [lmap segment $segments {lindex $segment 3}]] {, }]"
puts $stream "localparam int CHAIN_COUNT = $chain_count;"
puts $stream "localparam int SEGMENT_COUNT = $segment_count;"
puts $stream "localparam int MOST_STAGES = $most_stages;"
puts $stream ""

puts $stream "function automatic string segment_name(input int segment);"
puts $stream "  case (segment)"
set index 0
foreach segment $segments {
  puts $stream "    $index: return \"[lindex $segment 0]\";"
  incr index
}
puts $stream "    default: return \"none\";"
puts $stream "  endcase"
puts $stream "endfunction"
puts $stream ""

puts $stream "function automatic int segment_phase(input int segment);"
puts $stream "  case (segment)"
set index 0
foreach segment $segments {
  puts $stream "    $index: return [lindex $segment 2];"
  incr index
}
puts $stream "    default: return -1;"
puts $stream "  endcase"
puts $stream "endfunction"
puts $stream ""

puts $stream "function automatic int segment_stages(input int chain, input int segment);"
puts $stream "  case (chain * SEGMENT_COUNT + segment)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index 0
  foreach chains $segment_chains {
    puts $stream "    [expr {$chain * $segment_count + $index}]: return [llength [dict get $chains $chain]];"
    incr index
  }
}
puts $stream "    default: return 0;"
puts $stream "  endcase"
puts $stream "endfunction"
puts $stream ""

puts $stream "logic stage_value \[CHAIN_COUNT\]\[MOST_STAGES\];"
puts $stream "wire \[CHAIN_COUNT*SEGMENT_COUNT-1:0\] segment_clock;"
puts $stream "wire \[CHAIN_COUNT*SEGMENT_COUNT-1:0\] segment_input;"
puts $stream ""

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index 0
  foreach segment $segments chains $segment_chains {
    set first [lindex [dict get $chains $chain] 0 1]
    set reference [lindex $segment 1].[verilog_name $first]
    set bit [expr {$chain * $segment_count + $index}]
    puts $stream "assign segment_clock\[$bit\] = $reference.CLK;"
    puts $stream "assign segment_input\[$bit\] = $reference.SI;"
    incr index
  }
}
puts $stream ""

puts $stream "task automatic sample_stages;"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stage 0
  foreach segment $segments chains $segment_chains {
    foreach entry [dict get $chains $chain] {
      puts $stream "  stage_value\[$chain\]\[$stage\] = [lindex $segment 1].[verilog_name [lindex $entry 1]].QN;"
      incr stage
    }
  }
}
puts $stream "endtask"
close $stream

puts "scan_sim: [$block getName] with [dict size $scan_flops] scan flops, $segment_count segments,\
  longest chain $most_stages stages"
