// Fault injection controls read by the register file macro models.
package wbx_macro_fault_pkg;

  // Entry whose bit 0 reads as 1 in every macro of that type
  int unsigned fault_64x64_entry = 32'hFFFF_FFFF;
  int unsigned fault_128x64_entry = 32'hFFFF_FFFF;

endpackage
