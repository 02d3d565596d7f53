set design $::env(CHECK_VIEWS_DESIGN)
set database $::env(CHECK_VIEWS_DATABASE)
set folder $::env(CHECK_VIEWS_DIR)
set corners {slow SS typical TT fast FF}
set modes {func shift capture mbist}

# Nominal supply of the kit's corners, which every Liberty view must carry
set voltages {slow 0.63 typical 0.70 fast 0.77}

set passed 0
set failed 0

proc judge {item problems {detail ""}} {
  if {[llength $problems]} {
    set shown [join [lrange $problems 0 9] "; "]
    if {[llength $problems] > 10} {
      append shown "; and [expr {[llength $problems] - 10}] more"
    }
    puts "FAIL: $::design $item: $shown"
    incr ::failed
  } else {
    puts "pass: $::design $item$detail"
    incr ::passed
  }
}

proc read_text {file_name} {
  set file [open $file_name]
  set text [read $file]
  close $file
  return $text
}

proc sides {xmin ymin xmax ymax width height} {
  set result {}
  if {$xmin <= 0} { lappend result west }
  if {$xmax >= $width} { lappend result east }
  if {$ymin <= 0} { lappend result south }
  if {$ymax >= $height} { lappend result north }
  return $result
}

# DATABASE
if {![file exists $database]} {
  puts "FAIL: $design database: $database does not exist"
  puts "check_views: 0 passed, 1 failed"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  puts "FAIL: $design database: $database holds [$block getName]"
  puts "check_views: 0 passed, 1 failed"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]

set terminals {}
set signals {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set layers {}
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      lappend edges {*}[sides [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}] $width $height]
    }
  }
  dict set terminals $name [dict create use [$bterm getSigType] direction [$bterm getIoType] \
    layers [lsort -unique $layers] sides [lsort -unique $edges]]
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signals $name
  }
}
puts "$design: [dict size $terminals] terminals, [llength $signals] signal pins, die [format %.3f [expr {$width / double($dbu)}]] x [format %.3f [expr {$height / double($dbu)}]] um"

# ABSTRACT
# Each pin's use, layers and the die edges that its shapes touch, from the LEF macro of the design
proc read_abstract {file_name macro_name} {
  set macro {}
  set inside 0
  set section ""
  set pin ""
  set layer ""
  foreach line [split [read_text $file_name] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set inside [expr {$name eq $macro_name}]
      continue
    }
    if {!$inside} continue
    if {$section eq "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> x y]} {
      dict set macro size [list [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]]
    } elseif {$section eq "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set section pin
      dict set macro pins $pin [dict create use SIGNAL rects {}]
    } elseif {$section eq "" && [regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {$section eq "" && [regexp "^\\s*END\\s+$macro_name\\s*$" $line]} {
      set inside 0
    } elseif {$section eq "pin" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set section ""
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
      set section ""
    } elseif {$section eq "pin" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
      dict set macro pins $pin use $use
    } elseif {$section eq "pin" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$section eq "pin" && [regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      set rect [list $layer]
      foreach value [list $x1 $y1 $x2 $y2] {
        lappend rect [expr {round($value * $::dbu)}]
      }
      dict set macro pins $pin rects [linsert [dict get $macro pins $pin rects] end $rect]
    }
  }
  return $macro
}

set abstract_file $folder/$design.lef
set abstract {}
if {![file exists $abstract_file]} {
  set missing "$abstract_file does not exist"
} elseif {![dict exists [set abstract [read_abstract $abstract_file $design]] size]} {
  set missing "$abstract_file has no macro $design"
} else {
  set missing ""
}

if {$missing ne ""} {
  foreach item {"LEF outline" "LEF pin names" "LEF signal pin sides" "LEF signal pin layers" "LEF supply pins"} {
    judge $item [list $missing]
  }
} else {
  lassign [dict get $abstract size] lef_width lef_height
  set problems {}
  if {$lef_width != $width || $lef_height != $height} {
    lappend problems "SIZE [expr {$lef_width / double($dbu)}] BY [expr {$lef_height / double($dbu)}], die [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um"
  }
  judge "LEF outline" $problems " ([expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um)"

  set lef_pins [dict get $abstract pins]
  set problems {}
  foreach name [dict keys $terminals] {
    if {![dict exists $lef_pins $name]} {
      lappend problems "$name missing"
    }
  }
  foreach name [dict keys $lef_pins] {
    if {![dict exists $terminals $name]} {
      lappend problems "$name is no terminal of the database"
    }
  }
  judge "LEF pin names" $problems " ([dict size $lef_pins] pins)"

  set side_problems {}
  set layer_problems {}
  set side_counts {}
  foreach name $signals {
    if {![dict exists $lef_pins $name]} continue
    set layers {}
    set edges {}
    foreach rect [dict get $lef_pins $name rects] {
      lassign $rect layer x1 y1 x2 y2
      lappend layers $layer
      lappend edges {*}[sides $x1 $y1 $x2 $y2 $lef_width $lef_height]
    }
    set layers [lsort -unique $layers]
    set edges [lsort -unique $edges]
    set expected [dict get $terminals $name sides]
    if {$edges ne $expected} {
      lappend side_problems "$name on [expr {[llength $edges] ? [join $edges /] : {no edge}}], database [expr {[llength $expected] ? [join $expected /] : {no edge}}]"
    }
    if {$layers ne [dict get $terminals $name layers]} {
      lappend layer_problems "$name on [join $layers /], database [join [dict get $terminals $name layers] /]"
    }
    dict incr side_counts "[join $edges /] [join $layers /]"
  }
  set tally {}
  dict for {key count} $side_counts {
    lappend tally "$count $key"
  }
  judge "LEF signal pin sides" $side_problems " ([join $tally {, }])"
  judge "LEF signal pin layers" $layer_problems

  set problems {}
  set supplies {}
  dict for {name terminal} $terminals {
    set use [dict get $terminal use]
    if {$use ni {POWER GROUND} || ![dict exists $lef_pins $name]} continue
    set layers [lsort -unique [lmap rect [dict get $lef_pins $name rects] { lindex $rect 0 }]]
    if {[dict get $lef_pins $name use] ne $use} {
      lappend problems "$name is USE [dict get $lef_pins $name use], database $use"
    }
    if {$layers ne [dict get $terminal layers]} {
      lappend problems "$name on [join $layers /], database [join [dict get $terminal layers] /]"
    }
    lappend supplies "$name [llength [dict get $lef_pins $name rects]] shapes on [join $layers /]"
  }
  if {![llength $supplies]} {
    lappend problems "no supply pin"
  }
  judge "LEF supply pins" $problems " ([join $supplies {, }])"
}

# PLACED BLOCKS
# A block's hand-off abstract must have the outline and pins of the master that this design was
# built on
if {[info exists ::env(CHECK_VIEWS_BLOCKS)]} {
  foreach placed_file $::env(CHECK_VIEWS_BLOCKS) {
    set name [file rootname [file tail $placed_file]]
    set master [[ord::get_db] findMaster $name]
    set problems {}
    if {![file exists $placed_file]} {
      lappend problems "$placed_file does not exist"
    } elseif {$master eq "NULL"} {
      lappend problems "$design places no $name"
    } elseif {![dict exists [set placed [read_abstract $placed_file $name]] size]} {
      lappend problems "$placed_file has no macro $name"
    } else {
      if {[dict get $placed size] ne [list [$master getWidth] [$master getHeight]]} {
        lappend problems "SIZE [join [dict get $placed size] { BY }], master [$master getWidth] x [$master getHeight] dbu"
      }
      set pins [dict get $placed pins]
      foreach mterm [$master getMTerms] {
        set pin [$mterm getName]
        if {![dict exists $pins $pin]} {
          lappend problems "$pin missing"
          continue
        }
        set shapes {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        if {[lsort $shapes] ne [lsort [dict get $pins $pin rects]]} {
          lappend problems "$pin has other shapes than the master's"
        }
        dict unset pins $pin
      }
      foreach pin [dict keys $pins] {
        lappend problems "$pin is no pin of the master"
      }
    }
    judge "$name LEF against the master placed here" $problems
  }
}

# LIBERTY
dict for {corner process} $corners {
  set file_name $folder/${design}_$corner.lib
  set problems {}
  if {![file exists $file_name]} {
    lappend problems "$file_name does not exist"
  } else {
    set text [read_text $file_name]
    if {![regexp "\\n\\s*cell\\s*\\(\\s*\"?$design\"?\\s*\\)" $text]} {
      lappend problems "no cell $design"
    }
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
      lappend problems "no nom_voltage"
    } elseif {abs($voltage - [dict get $voltages $corner]) > 0.001} {
      lappend problems "nom_voltage $voltage, the $process corner is [dict get $voltages $corner] V"
    }
    set pins {}
    foreach {match name} [regexp -all -inline {\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $text] {
      dict set pins $name 1
    }
    foreach name $signals {
      if {![dict exists $pins $name]} {
        lappend problems "pin $name missing"
      }
    }
  }
  judge "Liberty $corner ($process)" $problems " ([llength $signals] signal pins)"
}

# PARASITICS
dict for {corner process} $corners {
  set file_name $folder/${design}_$corner.spef
  set problems {}
  if {![file exists $file_name]} {
    lappend problems "$file_name does not exist"
  } else {
    set file [open $file_name]
    set header ""
    for {set line 0} {$line < 20 && [gets $file text] >= 0} {incr line} {
      append header $text "\n"
    }
    close $file
    if {![regexp {\*DESIGN\s+"([^"]*)"} $header -> name]} {
      lappend problems "no *DESIGN line"
    } elseif {$name ne $design} {
      lappend problems "*DESIGN $name"
    }
  }
  judge "SPEF $corner ($process)" $problems
}

# CONSTRAINTS
foreach mode $modes {
  set file_name $folder/${design}_$mode.sdc
  set problems {}
  if {![file exists $file_name]} {
    lappend problems "$file_name does not exist"
  } elseif {[file size $file_name] == 0} {
    lappend problems "$file_name is empty"
  } elseif {![regexp -line {^create_clock } [read_text $file_name]]} {
    lappend problems "no clock in $file_name"
  }
  judge "SDC $mode" $problems
}

# NETLIST
# The module's ports, bit by bit, against the signal terminals and their directions
set file_name $folder/$design.v
set problems {}
if {![file exists $file_name]} {
  lappend problems "$file_name does not exist"
} else {
  set text [read_text $file_name]
  set start [string first "module $design " $text]
  if {$start < 0} {
    set start [string first "module $design\(" $text]
  }
  if {$start < 0} {
    lappend problems "no module $design"
  } else {
    set text [string range $text $start [string first "endmodule" $text $start]]
    regexp {\(([^;]*)\)\s*;} $text -> header
    set listed {}
    foreach port [split $header ,] {
      dict set listed [string trim $port] 1
    }
    set ports {}
    foreach {match direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $text] {
      if {$msb eq ""} {
        dict set ports $name [string toupper $direction]
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set ports $name\[$bit\] [string toupper $direction]
        }
      }
      if {![dict exists $listed $name]} {
        lappend problems "$name is declared but not in the port list"
      }
    }
    foreach name $signals {
      if {![dict exists $ports $name]} {
        lappend problems "port $name missing"
      } elseif {[dict get $ports $name] ne [dict get $terminals $name direction]} {
        lappend problems "$name is [dict get $ports $name], database [dict get $terminals $name direction]"
      }
    }
    foreach name [dict keys $ports] {
      if {![dict exists $terminals $name] || [dict get $terminals $name use] in {POWER GROUND}} {
        lappend problems "$name is no signal terminal of the database"
      }
    }
  }
}
judge "netlist ports" $problems " ([llength $signals] bits)"

# LAYOUT
# A GDS structure name is a STRNAME record: its length, type 06, data type 06 and the name, padded
# to an even length
set file_name $folder/$design.gds
set name $design
if {[string length $name] % 2} {
  append name "\x00"
}
set record [binary format S [expr {4 + [string length $name]}]]\x06\x06$name
set problems {}
if {![file exists $file_name]} {
  lappend problems "$file_name does not exist"
} else {
  set file [open $file_name rb]
  set data [read $file]
  close $file
  if {[string first $record $data] < 0} {
    lappend problems "no structure $design"
  }
  unset data
}
judge "GDS" $problems

puts "check_views: $passed passed, $failed failed"
exit [expr {$failed > 0}]
