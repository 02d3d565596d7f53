# Decaps and fillers of every threshold flavour, widest first. The placer fills each threshold's
# implant with that threshold's cells: with the RVT cells alone it stopped on "DPL-0050 No fillers
# found for LVTN".
proc fill_cells {} {
  set cells {}
  foreach flavor {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend cells ${name}_ASAP7_75t_$flavor
    }
  }
  return $cells
}
