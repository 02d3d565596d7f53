set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM

set vt_flavours RVT
if {[info exists ::env(ASAP7_USE_VT)] && $::env(ASAP7_USE_VT) ne ""} {
  set vt_flavours $::env(ASAP7_USE_VT)
}

source $platform_dir/liberty_suppressions.tcl

# LIBERTY
proc read_corner_libraries {corner process vt_flavours} {
  set library_dir $::library_dir
  foreach vt $vt_flavours {
    read_liberty -corner $corner $library_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }

  # The register file has a typical view only, read at both corners
  read_liberty -corner $corner $library_dir/fakeregfile_64x64.lib
}

define_corners slow fast
read_corner_libraries slow SS $vt_flavours
read_corner_libraries fast FF $vt_flavours
