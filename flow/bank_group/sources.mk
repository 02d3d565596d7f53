BANK_GROUP_SOURCES := \
  rtl/wbx_clock_gate.sv \
  rtl/wbx_regfile_64x64.sv \
  rtl/wbx_write_select.sv \
  rtl/wbx_write_queue.sv \
  rtl/wbx_bank.sv \
  rtl/wbx_march_bist.sv \
  rtl/wbx_bank_group.sv
