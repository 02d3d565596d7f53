# ECO 1 PICTURE
# The routed ECO database around the changed logic: the new cells highlighted, and the die as a
# whole beside it. Power, ground, taps and fill are hidden.
read_db $::env(ECO_BUILD)/final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
set count 0
foreach inst [$block getInsts] {
  if {![string match eco1* [$inst getName]]} continue
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
  incr count
}
if {$count == 0} {
  error "no ECO cell in the database"
}
select -type Inst -name eco1* -highlight 0
set margin [expr {5 * $dbu}]
save_image -width 1600 -area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
  [expr {$x_max + $margin}] [expr {$y_max + $margin}]] {expr {$value / double($dbu)}}] $::env(ECO_BUILD)/eco_cells.png
puts "eco picture: $count cells highlighted"
exit
