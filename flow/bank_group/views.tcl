set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set build_dir $::env(BANK_GROUP_BUILD)
set view_dir $build_dir/views
set view $::env(BANK_GROUP_VIEW)
file mkdir $view_dir
source $platform_dir/liberty_suppressions.tcl

# TIMING VIEW, NETLIST AND PARASITICS
# One corner a session: with several loaded, every view takes the slow clock-to-output
set process [dict get {slow SS typical TT fast FF} $view]
foreach vt {RVT} {
  read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $library_dir/fakeregfile_64x64.lib
read_db $build_dir/final.odb

# The top drives the clock port through its own tree, so a driving cell here would be counted
# twice in every arc. The view leaves out every driving cell of the SDC. The flow mode keeps
# both the functional and the scan arcs.
proc set_driving_cell {args} {}
set ::SIGNOFF_MODE flow
set ::clock_tree_built 1
read_sdc $::env(BANK_GROUP_SDC)

# Extraction alone leaves the timer without parasitics, so they go through the SPEF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/wbx_bank_group_$view.spef
read_spef $view_dir/wbx_bank_group_$view.spef
write_timing_model -library_name wbx_bank_group_$view -cell_name wbx_bank_group \
  $view_dir/wbx_bank_group_$view.lib

if {$view eq "typical"} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $view_dir/wbx_bank_group.v
}
exit
