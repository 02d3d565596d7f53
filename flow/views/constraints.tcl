source [file dirname [info script]]/load.tcl

set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  read_libraries $corner [list -corner $corner]
}
read_db $::env(VIEW_DATABASE)
foreach corner $corners {
  read_spef -corner $corner [spef_file $corner]
}

# MODE CONSTRAINTS
# The port budgets take their reference pin from the built tree, as the register nearest the
# mean clock arrival at every corner
set ::SIGNOFF_MODE $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_FILE)
