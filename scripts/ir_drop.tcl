set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set build_dir build/physical_checks
if {[info exists ::env(PHYSICAL_BUILD)]} {
  set build_dir $::env(PHYSICAL_BUILD)
}
file mkdir $build_dir

# WORKLOADS
# Times are in ps, the kit's Liberty unit. Each workload is analysed at its own power. The drop at
# 1.25 times that power is the same figure scaled, since the grid is linear, and the locked shares
# already carry that factor.
set supply 0.70
set scale 1.25
set workload_periods {func 1111.0 shift 5000.0}

# Specification's figures for the register files, in mW
set macro_spec_mw {
  fakeregfile_64x64 {func 2.5 shift 0.1}
  fakeregfile_128x64 {func 3.0 shift 0.1}
}

# Ports held high or low in each workload. Every other input carries random data, and the
# functional workload presents a result on every bus and a read to every bank each cycle.
set held {
  wbx_bank_group {
    func {high {wb_valid* rd_en* rst_n} low {test_mode scan_en bist_start}}
    shift {high {test_mode scan_en} low {}}
  }
  squilla_wbx {
    func {high {wb_valid* rq_valid* core_rst_n hresetn trst_n} low {test_mode scan_en scan_clk hsel htrans* hwrite}}
    shift {high {test_mode scan_en trst_n} low {}}
  }
}

set failures 0
set results {}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Shapes of one supply net on one layer, as {x1 y1 x2 y2} in um
proc net_shapes {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return $boxes
}

proc covered {boxes x y} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

if {[catch {
  # DATABASE
  if {![info exists ::env(IR_WORKLOAD)] || $::env(IR_WORKLOAD) ni {func shift}} {
    error "IR_WORKLOAD must be func or shift"
  }
  set workload $::env(IR_WORKLOAD)
  set database_file "the -db database"
  if {[ord::get_db_block] eq "NULL"} {
    if {![info exists ::env(IR_DATABASE)] || $::env(IR_DATABASE) eq ""} {
      error "no database: open one with -db or name it in IR_DATABASE"
    }
    set database_file $::env(IR_DATABASE)
    if {![file readable $database_file]} {
      error "cannot read $database_file"
    }
    read_db $database_file
  }
  set block [ord::get_db_block]
  set design [$block getName]
  if {![dict exists $held $design]} {
    error "design $design is neither wbx_bank_group nor squilla_wbx"
  }
  puts "ir drop: $design, $workload workload, from $database_file"

  # LIMIT
  set limits_file signoff/$design.limits.toml
  set channel [open $limits_file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $text -> limit]} {
    error "no ir_drop_pct in $limits_file"
  }
  if {[info exists ::env(IR_LIMIT_PCT)] && $::env(IR_LIMIT_PCT) ne ""} {
    if {$::env(IR_LIMIT_PCT) > $limit} {
      error "IR_LIMIT_PCT $::env(IR_LIMIT_PCT) would loosen the locked $limit%"
    }
    set limit $::env(IR_LIMIT_PCT)
    puts "note: limit lowered to $limit% by IR_LIMIT_PCT"
  }

  # LIBRARIES
  # The register files get the kit's Liberty, so that their power follows the workload's clocks.
  # Bank groups get none, since their power comes from the bank group's own run.
  foreach flavour {RVT LVT SLVT} {
    foreach library [glob $library_dir/asap7sc7p5t_*_${flavour}_TT_nldm_2*.lib*] {
      read_liberty $library
    }
  }
  set macro_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "wbx_bank_group"} {
      dict set macro_masters [$master getName] 1
    }
  }
  foreach master_name [dict keys $macro_masters] {
    if {![dict exists $macro_spec_mw $master_name]} {
      error "macro $master_name has no power figure"
    }
    if {![file readable $library_dir/$master_name.lib]} {
      error "no Liberty for $master_name in $library_dir"
    }
    read_liberty $library_dir/$master_name.lib
  }
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0

  # CLOCKS
  # The mode's own constraints give the clocks, among them the top's shift phases. They run at the
  # global level and set names of their own, so nothing here depends on a name they set.
  set random [expr {0.5 / [dict get $workload_periods $workload]}]
  set ::SIGNOFF_MODE $workload
  read_sdc sdc/$design.sdc

  # PORT ACTIVITY
  set_power_activity -input -density $random -duty 0.5
  foreach port [dict get $held $design $workload high] {
    set_power_activity -input_ports $port -density 0 -duty 1
  }
  foreach port [dict get $held $design $workload low] {
    set_power_activity -input_ports $port -density 0 -duty 0
  }

  # SCAN SHIFT
  # Scan data sets every scan flop, and every clock gate passes its clock. The tool weighs a gate by
  # its functional enable alone, so the enables are held high. The divider's own gates keep their
  # tied test enable and pass one pulse in five. The TAP and the divider ring are not scanned.
  if {$workload eq "shift"} {
    set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
    if {![llength $scan_flops]} {
      error "no scan flops"
    }
    set_power_activity -pins [get_pins -of_objects $scan_flops -filter "direction == output"] -density $random -duty 0.5
    set forced 0
    foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
      set test_net [[[sta::sta_to_db_inst $gate] findITerm SE] getNet]
      set tied 1
      if {$test_net ne "NULL"} {
        if {[llength [$test_net getBTerms]] > 0} {
          set tied 0
        }
        foreach iterm [$test_net getITerms] {
          if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_TIELOW"} {
            set tied 0
          }
        }
      }
      if {!$tied} {
        set_power_activity -pins [get_pins -of_objects $gate -filter "lib_pin_name == ENA"] -density 0 -duty 1
        incr forced
      }
    }
    puts "shift: [llength $scan_flops] scan flops of [llength [all_registers -edge_triggered]] toggle at 0.5 a shift cycle, $forced clock gates held on"
  }

  # MACROS AND BANK GROUPS
  # Macro read data changes every cycle in functional runs and holds in shift
  set total_blocks 0.0
  foreach macro [get_cells -quiet -filter "ref_name =~ fakeregfile_*" *] {
    set_power_activity -pins [get_pins -of_objects $macro -filter "direction == output"] \
      -density [expr {$workload eq "func" ? $random : 0}] -duty 0.5
  }

  # The top takes each bank group's own power from the bank group's run of this script
  set bank_group_file $build_dir/wbx_bank_group_${workload}_power.txt
  set groups [get_cells -quiet -filter "ref_name == wbx_bank_group" *]
  if {[llength $groups] > 0} {
    if {![file readable $bank_group_file]} {
      error "no bank group power in $bank_group_file: run make ir-bank-group first"
    }
    set channel [open $bank_group_file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set group_power ""
    foreach line $lines {
      if {[regexp {^power ([0-9.eE+-]+) mW$} $line -> group_power]} continue
      if {[regexp {^database (.*)$} $line -> group_database]} {
        puts "bank group power from $group_database"
        continue
      }
      error "unread line in $bank_group_file: $line"
    }
    if {$group_power eq ""} {
      error "$bank_group_file gives no power"
    }
    foreach group $groups {
      set_power_activity -pins [get_pins -of_objects $group -filter "direction == output"] -density $random -duty 0.5
      set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $group] getName] -power [expr {1e-3 * $group_power}]
      set total_blocks [expr {$total_blocks + $group_power}]
    }
  }

  # CLOCK GATES IN FUNCTIONAL RUNS
  # The tool passes every change of a gate's enable to its output, as for an AND gate, and the
  # enable logic reads more than one change a cycle. The gate's latch holds the enable through the
  # clock's high phase, so each enable keeps only its probability of being high.
  if {$workload eq "func"} {
    set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
    set duties [lmap enable $enables {lindex [get_property $enable activity] 1}]
    foreach enable $enables duty $duties {
      set_power_activity -pins $enable -density 0 -duty $duty
    }
  }

  # REGISTER FILE POWER
  # Each register file draws the larger of its Liberty power at this activity and the
  # specification's figure. A figure set on an instance that has Liberty power adds to it in the
  # grid's currents, though the analysis report counts it in its place. So only the shortfall is
  # set, and the power in the table comes from the timer and the figures here.
  set macro_figures {}
  foreach macro [get_cells -quiet -filter "ref_name =~ fakeregfile_*" *] {
    set master [get_property $macro ref_name]
    set liberty_power [expr {1e3 * [lindex [sta::instance_power $macro [sta::cmd_scene]] 3]}]
    set spec_power [dict get $macro_spec_mw $master $workload]
    set power [expr {max($liberty_power, $spec_power)}]
    if {$spec_power > $liberty_power} {
      set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $macro] getName] -power [expr {1e-3 * ($spec_power - $liberty_power)}]
    }
    set total_blocks [expr {$total_blocks + $power}]
    dict lappend macro_figures $master [list $liberty_power $spec_power $power]
  }
  dict for {master figures} $macro_figures {
    set liberty_powers [lsort -real [lmap figure $figures {lindex $figure 0}]]
    set taken_powers [lsort -real [lmap figure $figures {lindex $figure 2}]]
    set spec_power [lindex $figures 0 1]
    puts [format "macro power: %s, %s workload, %d instances: Liberty %.3f-%.3f mW, specification %.3f mW, taken %.3f-%.3f mW" \
      $master $workload [llength $figures] [lindex $liberty_powers 0] [lindex $liberty_powers end] $spec_power \
      [lindex $taken_powers 0] [lindex $taken_powers end]]
  }

  # Standard cells from the timer, less the macros' Liberty power, which the figures above replace
  set design_power [sta::design_power [sta::cmd_scene]]
  set grid_power [expr {1e3 * ([lindex $design_power 3] - [lindex $design_power 19]) + $total_blocks}]

  # SUPPLY CONNECTIONS
  # The grid analysis leaves out a cell whose supply pins are on no net. The flow connects the cells
  # that repair and the clock tree add only when it fills the rows before routing.
  set open_cells {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open_cells [$inst getName]
        break
      }
    }
  }
  if {[llength $open_cells] > 0} {
    error "[llength $open_cells] cells have a supply pin on no net, [lrange $open_cells 0 2] among them"
  }

  # Register files at their Liberty power here, whatever figure the grid analysis takes
  report_power

  # FEED POINTS
  # The bank group is fed where the top's M7 straps cross its M6 supply pins. They run every 10.8 um
  # per rail from the offsets below, with one more strap per rail over the register files and a VSS
  # strap beside the group's centre line, all measured from the group's back edge in every
  # orientation. The top is fed by its bumps, taken as 16 um pads at 50 um pitch per rail on the
  # crossings of its own M8 and M9 straps, with the rails interleaved from the offsets below,
  # measured from the core's corner.
  set m7_pitch 10.8
  set m7_width 0.544
  set m7_offset {VDD 8.1 VSS 2.7}
  set m7_register_files {VDD 4.32 VSS 5.12}
  set m7_centre {VSS 0.8}
  set bump_pitch 50.0
  set bump_size 16.0
  set bump_offset {VDD 12.5 VSS 37.5}

  set feeds {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no net $net_name"
    }
    if {$design eq "wbx_bank_group"} {
      set die [$block getDieArea]
      set width [microns [$die dx]]
      set offsets [list [dict get $m7_register_files $net_name]]
      if {[dict exists $m7_centre $net_name]} {
        lappend offsets [expr {$width / 2 + [dict get $m7_centre $net_name]}]
      }
      for {set x [dict get $m7_offset $net_name]} {$x < $width} {set x [expr {$x + $m7_pitch}]} {
        lappend offsets $x
      }
      set points {}
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M6"} continue
            set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
            foreach x $offsets {
              set own_x [expr {[microns [$die xMin]] + $x}]
              if {$own_x >= [microns [$box xMin]] && $own_x <= [microns [$box xMax]]} {
                lappend points [list $own_x $y]
              }
            }
          }
        }
      }
      dict set feeds $net_name M7 [list $m7_width $points]
    } else {
      # A lattice point with no crossing of its own rail's straps under it is a missing strap
      set m9 [net_shapes $net M9]
      set m8 [net_shapes $net M8]
      set die [$block getDieArea]
      set core [$block getCoreArea]
      set points {}
      set missing 0
      set first_x [expr {[microns [$core xMin]] + [dict get $bump_offset $net_name]}]
      set first_y [expr {[microns [$core yMin]] + [dict get $bump_offset $net_name]}]
      for {set x $first_x} {$x <= [microns [$die xMax]] - $bump_size / 2} {set x [expr {$x + $bump_pitch}]} {
        for {set y $first_y} {$y <= [microns [$die yMax]] - $bump_size / 2} {set y [expr {$y + $bump_pitch}]} {
          if {[covered $m9 $x $y] && [covered $m8 $x $y]} {
            lappend points [list $x $y]
          } else {
            puts [format "FAIL: no %s strap crossing under the bump at %.2f %.2f um" $net_name $x $y]
            incr missing
          }
        }
      }
      if {$missing > 0} {
        incr failures
      }
      dict set feeds $net_name bumps [list $bump_size $points]
    }
  }

  # ANALYSIS
  dict for {net_name net_feeds} $feeds {
    dict for {feed feed_points} $net_feeds {
      lassign $feed_points size points
      if {![llength $points]} {
        error "no feed points on $net_name"
      }
      set source_file [file join $build_dir ${design}_${workload}_${net_name}_$feed.vsrc]
      set channel [open $source_file w]
      foreach point $points {
        puts $channel [format "%.4f,%.4f,%.4f,%.3f" {*}$point $size [expr {$net_name eq "VDD" ? $supply : 0.0}]]
      }
      close $channel
      puts "$net_name: [llength $points] feed points of [format %.3f $size] um ($feed)"

      sta::redirect_string_begin
      set analysed [catch {
        analyze_power_grid -net $net_name -vsrc $source_file \
          -voltage_file [file join $build_dir ${design}_${workload}_${net_name}_$feed.csv]
      } analysis]
      set report [sta::redirect_string_end]
      puts $report
      if {$analysed} {
        error "analyze_power_grid on $net_name: $analysis"
      }
      if {![regexp {Worstcase IR drop:\s*([0-9.eE+-]+) V} $report -> drop]} {
        error "no IR report for $net_name"
      }

      # The report rounds to three digits, so the cell pins' own voltages refine it
      set channel [open [file join $build_dir ${design}_${workload}_${net_name}_$feed.csv]]
      gets $channel
      while {[gets $channel line] >= 0} {
        set voltage [lindex [split $line ,] end]
        if {![string is double -strict $voltage]} {
          error "unread line in the $net_name voltage file: $line"
        }
        set drop [expr {max($drop, $net_name eq "VDD" ? $supply - $voltage : $voltage)}]
      }
      close $channel
      set percent [expr {100.0 * $drop / $supply}]
      lappend results [list $net_name $feed $grid_power [expr {1e3 * $drop}] $percent]
      if {$percent > $limit} {
        incr failures
      }
    }
  }

  # The top reads the bank group's own power from here
  if {$design eq "wbx_bank_group"} {
    set channel [open $bank_group_file w]
    puts $channel "database $database_file"
    puts $channel [format "power %.4f mW" [lindex $results 0 2]]
    close $channel
  }

  # SIGN-OFF FEED POINTS
  # The same feeds in sign-off's power.sources form, from the functional run that sign-off also
  # judges: the bank group's M7 crossings, and at the top five points on the M9 strap under each
  # bump pad
  if {$workload eq "func"} {
    set proposal [file join $build_dir ${design}_power_sources.toml]
    set channel [open $proposal w]
    puts $channel "# Generated by scripts/ir_drop.tcl from $database_file"
    foreach net_name {VDD VSS} {
      set worst ""
      foreach result $results {
        lassign $result result_net feed power drop percent
        if {$result_net eq $net_name && ($worst eq "" || $drop > [lindex $worst 1])} {
          set worst [list $feed $drop]
        }
      }
      set feed [lindex $worst 0]
      set entries {}
      foreach point [lindex [dict get $feeds $net_name $feed] 1] {
        lassign $point x y
        if {$design eq "wbx_bank_group"} {
          lappend entries [format {["M6", %.3f, %.3f]} $x $y]
        } else {
          foreach step {-6.0 -3.0 0.0 3.0 6.0} {
            lappend entries [format {["M9", %.3f, %.3f]} $x [expr {$y + $step}]]
          }
        }
      }
      puts $channel "# $net_name: [llength $entries] points ($feed)"
      puts $channel "sources.$net_name = \[\n  [join $entries ",\n  "],\n\]"
    }
    close $channel
  }
} message]} {
  puts "FAIL: the check could not run: $message"
  puts $::errorInfo
  exit 1
}

# TABLE
puts ""
puts [format "%-8s %-5s %-6s %10s %10s %8s %12s %8s  %s" workload rail feed "power mW" "drop mV" "drop %" "x1.25 drop %" "limit %" result]
foreach result $results {
  lassign $result net_name feed power drop percent
  puts [format "%-8s %-5s %-6s %10.3f %10.3f %8.3f %12.3f %8.2f  %s" $workload $net_name $feed $power $drop $percent \
    [expr {$scale * $percent}] $limit [expr {$percent > $limit ? "FAIL" : "pass"}]]
}
puts [format "power includes %.2f mW of macros and bank groups; limit %.2f%% of %.2f V at this power, %.2f%% at %.2f times it" \
  $total_blocks $limit $supply [expr {$scale * $limit}] $scale]

# SIGN-OFF FIGURE
# Printed for comparison only: sign-off's own check judges the simulated functional workload
set signoff_report [expr {[info exists ::env(IR_SIGNOFF_REPORT)] ? $::env(IR_SIGNOFF_REPORT) : "build/signoff/$design/report.json"}]
if {$workload eq "func"} {
  if {[file readable $signoff_report]} {
    set channel [open $signoff_report]
    set text [read $channel]
    close $channel
    set figures [regexp -all -inline {"ir_drop_(?:pct|mv)[^"]*"\s*:\s*[0-9.eE+-]+} $text]
    puts "sign-off's own figure, [clock format [file mtime $signoff_report] -format {%Y-%m-%d %H:%M}]: [expr {[llength $figures] ? [join $figures {, }] : {none in its report}}]"
  } else {
    puts "sign-off's own figure: no report in $signoff_report"
  }
}

if {$failures > 0} {
  puts "ir drop FAILED: $failures item(s)"
  exit 1
}
puts "ir drop passed"
exit 0
