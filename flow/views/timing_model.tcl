source [file dirname [info script]]/load.tcl

# One corner a session: with several loaded, every corner's model gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $::env(VIEW_DATABASE)
read_spef [spef_file $corner]

# FUNCTIONAL CONSTRAINTS
# The interface budgets are the func mode's. The level above drives the ports through its own
# cells, so the SDC's driving cells are left out of the model.
proc set_driving_cell {args} {}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The SDC sets its port loads after the parasitics were read, and the timer takes them only once
# the SPEF is read again
read_spef [spef_file $corner]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_FILE)
