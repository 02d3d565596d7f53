set stage $::env(TOP_IMAGE_STAGE)
read_db $::env(TOP_BUILD)/$stage.odb
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Cells, macros and pins, without the power grid, the taps and the fill. A placed stage shows no
# wiring; the final stage shows its signal and clock wiring. Standard cells show only at a few
# pixels per micron.
set routed [expr {$stage eq "final"}]
gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible $routed
gui::set_display_controls "Nets/Clock" visible $routed
gui::set_display_controls "Instances/Physical/*" visible false

save_image -width [expr {$routed ? 2000 : 4000}] -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] \
  $::env(TOP_BUILD)/$stage.png
exit
