set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(VIEW_DESIGN)
source $platform/liberty_suppressions.tcl

# LEVELS
set threshold_flavors [dict get {wbx_bank_group {R} squilla_wbx {L R SL}} $design]
set register_file [dict get {wbx_bank_group fakeregfile_64x64 squilla_wbx fakeregfile_128x64} $design]

# LIBRARIES
# The register file has a typical view only, read at every corner. The top reads the bank group
# through the hand-off Liberty of the same corner.
proc read_libraries {corner {options {}}} {
  global platform threshold_flavors register_file design

  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach flavor $threshold_flavors {
    foreach template {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty {*}$options $platform/lib/NLDM/asap7sc7p5t_[format $template ${flavor}VT $process]
    }
  }
  read_liberty {*}$options $platform/lib/NLDM/$register_file.lib
  if {$design eq "squilla_wbx"} {
    read_liberty {*}$options $::env(VIEW_BANK_GROUP_LIBERTY)/wbx_bank_group_$corner.lib
  }
}

proc spef_file {corner} {
  return $::env(VIEW_SPEF_PREFIX)_$corner.spef
}
