read_db $::env(TOP_BUILD)/3_place.odb
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Cells, macros and pins, without the power grid and the tap cells. Standard cells show only
# at a few pixels per micron.
gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

save_image -width 4000 -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] \
  $::env(TOP_BUILD)/3_place.png
exit
