# MODES
[[mode]]
name = "func"
sdc = ["sdc/squilla_wbx.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/squilla_wbx.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/squilla_wbx.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/squilla_wbx.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["models/wbx_macro_fault_pkg.sv", "models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "wbx_bank_group"
lef = "build/top/views/wbx_bank_group.lef"
gds = "build/bank_group/final.gds"
lib = { slow = "build/top/views/wbx_bank_group_slow.lib", fast = "build/top/views/wbx_bank_group_fast.lib", typical = "build/top/views/wbx_bank_group_typical.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis"

# REGISTER NAMES
# The synthesis front end folds the port index of these two arrays by four, so the netlist's
# age_line[1][0] is a bit of port 4 where the RTL's is a bit of port 1. Listed here, they are not
# paired by name.
[[retimed]]
registers = ["u_read_arbiter.age_line", "u_read_crossbar.select"]
reason = "synthesis renamed the bits of port p from age_line[p][i] to age_line[p/4][18*(p%4)+i] and from select[p][b] to select[p/4][8*(p%4)+b], so most RTL names fall on another port's flop; no bit was moved or merged"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hsize", "hburst", "hprot", "hwdata[3]", "hwdata[4]",
  "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]",
  "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]",
  "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]",
  "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every register is a word that the slave decodes from haddr[11:2] and htrans[1] alone, so size, burst, protection and the byte address are ignored, and no register has a writable bit above bit 2"

# AHB AND CORE CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.access_request", "u_ahb_regs.bist_request", "u_ahb_regs.link_down"]
reason = "AHB-side request and link-down levels, each held until the core side has answered, enter two-flop wbx_sync chains on the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_conflict_counters.access_acknowledge", "u_bist_control.ahb_bist_done", "u_bist_control.ahb_link_ready", "u_bist_control.ahb_reset_flag"]
reason = "core-side acknowledge, done, link-ready and core-reset levels, each held until the AHB side has answered, enter the AHB slave's two-flop wbx_sync"

# TEST CONTROLS
# Stitching by place ended two chains of the top's segment on AHB registers (T20, build/top/scan_chains.txt).
# scan_out is read only in shift mode, where both sides run on shift_clk0. This entry comes before the
# access fields' own, since an entry takes the crossings that no earlier entry has taken.
[[crossing]]
scheme = "other"
from = ["u_ahb_regs.access_select[1]", "u_ahb_regs.hrdata[0]"]
to = ["scan_out"]
modes = ["func", "capture", "mbist"]
reason = "the last flops of two scan chains drive scan_out, which carries no data outside shift mode; in shift mode the AHB and core registers of the top's segment both take shift_clk0"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.access_select", "u_ahb_regs.access_write", "u_ahb_regs.access_clear"]
reason = "counter select, write and clear mask are set no later than the access request and held while it is high. The core side uses them only in the cycle in which it acknowledges the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_conflict_counters.access_data"]
reason = "the holding register is loaded on the edge that raises the acknowledge and holds until the request falls. The AHB slave loads HRDATA from it only once the synchronized acknowledge is high."

[[crossing]]
scheme = "qualified"
from = ["u_bist_control.ahb_bist_fail"]
reason = "the AHB copy of the BIST result is loaded on the edge that raises done and holds until the next run ends. It is not reset, so it also holds when a core reset clears done after the AHB slave caught it. The AHB slave takes it only with the synchronized done."

# TAP AND CORE CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request", "u_tap.link_down"]
reason = "TAP request and link-down levels, each held until the core side has answered, enter a two-flop wbx_sync on the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_control.tap_bist_done", "u_bist_control.tap_link_ready", "u_bist_control.tap_reset_flag"]
reason = "core-side done, link-ready and core-reset levels, each held until the TAP has answered, enter the TAP's two-flop wbx_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bist_control.tap_bist_fail"]
reason = "the TAP copy of the BIST result is loaded on the edge that raises done and holds until the next run ends. It is not reset, so it also holds when a core reset clears done after the TAP caught it. The TAP takes it only with the synchronized done."

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset may change at any time and enters only the two-flop wbx_sync, whose output resets the core domain synchronously"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["capture", "mbist", "shift"]
reason = "test modes keep the reset synchronizer in the path and add no bypass around it"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP at once, as IEEE 1149.1 provides, with no synchronizer. Its release is timed against tck by the input delay of the SDC, as recovery and removal at every TAP flop."

# TEST MODE
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "the tester sets the mode while it holds the clocks, and every mode holds both by case analysis"

# POWER
# The throughput run writes eight results and reads ten registers a cycle. The feed points are five
# on the M9 strap under each 16 um bump, VDD and VSS bumps interleaved at 50 um, written by
# scripts/ir_drop.tcl (make ir-top) from the top's grid.
[power]
mode = "func"
workload = "test=throughput"
# No macro_mw for the FP register files: their Liberty already charges 5.0 mW each in this workload
# (S5's power report), above the specification's 3.0 mW, and a figure here would be added on top
sources.VDD = [
  ["M9", 14.660, 8.660],
  ["M9", 14.660, 11.660],
  ["M9", 14.660, 14.660],
  ["M9", 14.660, 17.660],
  ["M9", 14.660, 20.660],
  ["M9", 14.660, 58.660],
  ["M9", 14.660, 61.660],
  ["M9", 14.660, 64.660],
  ["M9", 14.660, 67.660],
  ["M9", 14.660, 70.660],
  ["M9", 14.660, 108.660],
  ["M9", 14.660, 111.660],
  ["M9", 14.660, 114.660],
  ["M9", 14.660, 117.660],
  ["M9", 14.660, 120.660],
  ["M9", 14.660, 158.660],
  ["M9", 14.660, 161.660],
  ["M9", 14.660, 164.660],
  ["M9", 14.660, 167.660],
  ["M9", 14.660, 170.660],
  ["M9", 14.660, 208.660],
  ["M9", 14.660, 211.660],
  ["M9", 14.660, 214.660],
  ["M9", 14.660, 217.660],
  ["M9", 14.660, 220.660],
  ["M9", 64.660, 8.660],
  ["M9", 64.660, 11.660],
  ["M9", 64.660, 14.660],
  ["M9", 64.660, 17.660],
  ["M9", 64.660, 20.660],
  ["M9", 64.660, 58.660],
  ["M9", 64.660, 61.660],
  ["M9", 64.660, 64.660],
  ["M9", 64.660, 67.660],
  ["M9", 64.660, 70.660],
  ["M9", 64.660, 108.660],
  ["M9", 64.660, 111.660],
  ["M9", 64.660, 114.660],
  ["M9", 64.660, 117.660],
  ["M9", 64.660, 120.660],
  ["M9", 64.660, 158.660],
  ["M9", 64.660, 161.660],
  ["M9", 64.660, 164.660],
  ["M9", 64.660, 167.660],
  ["M9", 64.660, 170.660],
  ["M9", 64.660, 208.660],
  ["M9", 64.660, 211.660],
  ["M9", 64.660, 214.660],
  ["M9", 64.660, 217.660],
  ["M9", 64.660, 220.660],
  ["M9", 114.660, 8.660],
  ["M9", 114.660, 11.660],
  ["M9", 114.660, 14.660],
  ["M9", 114.660, 17.660],
  ["M9", 114.660, 20.660],
  ["M9", 114.660, 58.660],
  ["M9", 114.660, 61.660],
  ["M9", 114.660, 64.660],
  ["M9", 114.660, 67.660],
  ["M9", 114.660, 70.660],
  ["M9", 114.660, 108.660],
  ["M9", 114.660, 111.660],
  ["M9", 114.660, 114.660],
  ["M9", 114.660, 117.660],
  ["M9", 114.660, 120.660],
  ["M9", 114.660, 158.660],
  ["M9", 114.660, 161.660],
  ["M9", 114.660, 164.660],
  ["M9", 114.660, 167.660],
  ["M9", 114.660, 170.660],
  ["M9", 114.660, 208.660],
  ["M9", 114.660, 211.660],
  ["M9", 114.660, 214.660],
  ["M9", 114.660, 217.660],
  ["M9", 114.660, 220.660],
  ["M9", 164.660, 8.660],
  ["M9", 164.660, 11.660],
  ["M9", 164.660, 14.660],
  ["M9", 164.660, 17.660],
  ["M9", 164.660, 20.660],
  ["M9", 164.660, 58.660],
  ["M9", 164.660, 61.660],
  ["M9", 164.660, 64.660],
  ["M9", 164.660, 67.660],
  ["M9", 164.660, 70.660],
  ["M9", 164.660, 108.660],
  ["M9", 164.660, 111.660],
  ["M9", 164.660, 114.660],
  ["M9", 164.660, 117.660],
  ["M9", 164.660, 120.660],
  ["M9", 164.660, 158.660],
  ["M9", 164.660, 161.660],
  ["M9", 164.660, 164.660],
  ["M9", 164.660, 167.660],
  ["M9", 164.660, 170.660],
  ["M9", 164.660, 208.660],
  ["M9", 164.660, 211.660],
  ["M9", 164.660, 214.660],
  ["M9", 164.660, 217.660],
  ["M9", 164.660, 220.660],
  ["M9", 214.660, 8.660],
  ["M9", 214.660, 11.660],
  ["M9", 214.660, 14.660],
  ["M9", 214.660, 17.660],
  ["M9", 214.660, 20.660],
  ["M9", 214.660, 58.660],
  ["M9", 214.660, 61.660],
  ["M9", 214.660, 64.660],
  ["M9", 214.660, 67.660],
  ["M9", 214.660, 70.660],
  ["M9", 214.660, 108.660],
  ["M9", 214.660, 111.660],
  ["M9", 214.660, 114.660],
  ["M9", 214.660, 117.660],
  ["M9", 214.660, 120.660],
  ["M9", 214.660, 158.660],
  ["M9", 214.660, 161.660],
  ["M9", 214.660, 164.660],
  ["M9", 214.660, 167.660],
  ["M9", 214.660, 170.660],
  ["M9", 214.660, 208.660],
  ["M9", 214.660, 211.660],
  ["M9", 214.660, 214.660],
  ["M9", 214.660, 217.660],
  ["M9", 214.660, 220.660],
  ["M9", 264.660, 8.660],
  ["M9", 264.660, 11.660],
  ["M9", 264.660, 14.660],
  ["M9", 264.660, 17.660],
  ["M9", 264.660, 20.660],
  ["M9", 264.660, 58.660],
  ["M9", 264.660, 61.660],
  ["M9", 264.660, 64.660],
  ["M9", 264.660, 67.660],
  ["M9", 264.660, 70.660],
  ["M9", 264.660, 108.660],
  ["M9", 264.660, 111.660],
  ["M9", 264.660, 114.660],
  ["M9", 264.660, 117.660],
  ["M9", 264.660, 120.660],
  ["M9", 264.660, 158.660],
  ["M9", 264.660, 161.660],
  ["M9", 264.660, 164.660],
  ["M9", 264.660, 167.660],
  ["M9", 264.660, 170.660],
  ["M9", 264.660, 208.660],
  ["M9", 264.660, 211.660],
  ["M9", 264.660, 214.660],
  ["M9", 264.660, 217.660],
  ["M9", 264.660, 220.660],
  ["M9", 314.660, 8.660],
  ["M9", 314.660, 11.660],
  ["M9", 314.660, 14.660],
  ["M9", 314.660, 17.660],
  ["M9", 314.660, 20.660],
  ["M9", 314.660, 58.660],
  ["M9", 314.660, 61.660],
  ["M9", 314.660, 64.660],
  ["M9", 314.660, 67.660],
  ["M9", 314.660, 70.660],
  ["M9", 314.660, 108.660],
  ["M9", 314.660, 111.660],
  ["M9", 314.660, 114.660],
  ["M9", 314.660, 117.660],
  ["M9", 314.660, 120.660],
  ["M9", 314.660, 158.660],
  ["M9", 314.660, 161.660],
  ["M9", 314.660, 164.660],
  ["M9", 314.660, 167.660],
  ["M9", 314.660, 170.660],
  ["M9", 314.660, 208.660],
  ["M9", 314.660, 211.660],
  ["M9", 314.660, 214.660],
  ["M9", 314.660, 217.660],
  ["M9", 314.660, 220.660],
  ["M9", 364.660, 8.660],
  ["M9", 364.660, 11.660],
  ["M9", 364.660, 14.660],
  ["M9", 364.660, 17.660],
  ["M9", 364.660, 20.660],
  ["M9", 364.660, 58.660],
  ["M9", 364.660, 61.660],
  ["M9", 364.660, 64.660],
  ["M9", 364.660, 67.660],
  ["M9", 364.660, 70.660],
  ["M9", 364.660, 108.660],
  ["M9", 364.660, 111.660],
  ["M9", 364.660, 114.660],
  ["M9", 364.660, 117.660],
  ["M9", 364.660, 120.660],
  ["M9", 364.660, 158.660],
  ["M9", 364.660, 161.660],
  ["M9", 364.660, 164.660],
  ["M9", 364.660, 167.660],
  ["M9", 364.660, 170.660],
  ["M9", 364.660, 208.660],
  ["M9", 364.660, 211.660],
  ["M9", 364.660, 214.660],
  ["M9", 364.660, 217.660],
  ["M9", 364.660, 220.660],
  ["M9", 414.660, 8.660],
  ["M9", 414.660, 11.660],
  ["M9", 414.660, 14.660],
  ["M9", 414.660, 17.660],
  ["M9", 414.660, 20.660],
  ["M9", 414.660, 58.660],
  ["M9", 414.660, 61.660],
  ["M9", 414.660, 64.660],
  ["M9", 414.660, 67.660],
  ["M9", 414.660, 70.660],
  ["M9", 414.660, 108.660],
  ["M9", 414.660, 111.660],
  ["M9", 414.660, 114.660],
  ["M9", 414.660, 117.660],
  ["M9", 414.660, 120.660],
  ["M9", 414.660, 158.660],
  ["M9", 414.660, 161.660],
  ["M9", 414.660, 164.660],
  ["M9", 414.660, 167.660],
  ["M9", 414.660, 170.660],
  ["M9", 414.660, 208.660],
  ["M9", 414.660, 211.660],
  ["M9", 414.660, 214.660],
  ["M9", 414.660, 217.660],
  ["M9", 414.660, 220.660],
  ["M9", 464.660, 8.660],
  ["M9", 464.660, 11.660],
  ["M9", 464.660, 14.660],
  ["M9", 464.660, 17.660],
  ["M9", 464.660, 20.660],
  ["M9", 464.660, 58.660],
  ["M9", 464.660, 61.660],
  ["M9", 464.660, 64.660],
  ["M9", 464.660, 67.660],
  ["M9", 464.660, 70.660],
  ["M9", 464.660, 108.660],
  ["M9", 464.660, 111.660],
  ["M9", 464.660, 114.660],
  ["M9", 464.660, 117.660],
  ["M9", 464.660, 120.660],
  ["M9", 464.660, 158.660],
  ["M9", 464.660, 161.660],
  ["M9", 464.660, 164.660],
  ["M9", 464.660, 167.660],
  ["M9", 464.660, 170.660],
  ["M9", 464.660, 208.660],
  ["M9", 464.660, 211.660],
  ["M9", 464.660, 214.660],
  ["M9", 464.660, 217.660],
  ["M9", 464.660, 220.660],
]
sources.VSS = [
  ["M9", 39.660, 33.660],
  ["M9", 39.660, 36.660],
  ["M9", 39.660, 39.660],
  ["M9", 39.660, 42.660],
  ["M9", 39.660, 45.660],
  ["M9", 39.660, 83.660],
  ["M9", 39.660, 86.660],
  ["M9", 39.660, 89.660],
  ["M9", 39.660, 92.660],
  ["M9", 39.660, 95.660],
  ["M9", 39.660, 133.660],
  ["M9", 39.660, 136.660],
  ["M9", 39.660, 139.660],
  ["M9", 39.660, 142.660],
  ["M9", 39.660, 145.660],
  ["M9", 39.660, 183.660],
  ["M9", 39.660, 186.660],
  ["M9", 39.660, 189.660],
  ["M9", 39.660, 192.660],
  ["M9", 39.660, 195.660],
  ["M9", 39.660, 233.660],
  ["M9", 39.660, 236.660],
  ["M9", 39.660, 239.660],
  ["M9", 39.660, 242.660],
  ["M9", 39.660, 245.660],
  ["M9", 89.660, 33.660],
  ["M9", 89.660, 36.660],
  ["M9", 89.660, 39.660],
  ["M9", 89.660, 42.660],
  ["M9", 89.660, 45.660],
  ["M9", 89.660, 83.660],
  ["M9", 89.660, 86.660],
  ["M9", 89.660, 89.660],
  ["M9", 89.660, 92.660],
  ["M9", 89.660, 95.660],
  ["M9", 89.660, 133.660],
  ["M9", 89.660, 136.660],
  ["M9", 89.660, 139.660],
  ["M9", 89.660, 142.660],
  ["M9", 89.660, 145.660],
  ["M9", 89.660, 183.660],
  ["M9", 89.660, 186.660],
  ["M9", 89.660, 189.660],
  ["M9", 89.660, 192.660],
  ["M9", 89.660, 195.660],
  ["M9", 89.660, 233.660],
  ["M9", 89.660, 236.660],
  ["M9", 89.660, 239.660],
  ["M9", 89.660, 242.660],
  ["M9", 89.660, 245.660],
  ["M9", 139.660, 33.660],
  ["M9", 139.660, 36.660],
  ["M9", 139.660, 39.660],
  ["M9", 139.660, 42.660],
  ["M9", 139.660, 45.660],
  ["M9", 139.660, 83.660],
  ["M9", 139.660, 86.660],
  ["M9", 139.660, 89.660],
  ["M9", 139.660, 92.660],
  ["M9", 139.660, 95.660],
  ["M9", 139.660, 133.660],
  ["M9", 139.660, 136.660],
  ["M9", 139.660, 139.660],
  ["M9", 139.660, 142.660],
  ["M9", 139.660, 145.660],
  ["M9", 139.660, 183.660],
  ["M9", 139.660, 186.660],
  ["M9", 139.660, 189.660],
  ["M9", 139.660, 192.660],
  ["M9", 139.660, 195.660],
  ["M9", 139.660, 233.660],
  ["M9", 139.660, 236.660],
  ["M9", 139.660, 239.660],
  ["M9", 139.660, 242.660],
  ["M9", 139.660, 245.660],
  ["M9", 189.660, 33.660],
  ["M9", 189.660, 36.660],
  ["M9", 189.660, 39.660],
  ["M9", 189.660, 42.660],
  ["M9", 189.660, 45.660],
  ["M9", 189.660, 83.660],
  ["M9", 189.660, 86.660],
  ["M9", 189.660, 89.660],
  ["M9", 189.660, 92.660],
  ["M9", 189.660, 95.660],
  ["M9", 189.660, 133.660],
  ["M9", 189.660, 136.660],
  ["M9", 189.660, 139.660],
  ["M9", 189.660, 142.660],
  ["M9", 189.660, 145.660],
  ["M9", 189.660, 183.660],
  ["M9", 189.660, 186.660],
  ["M9", 189.660, 189.660],
  ["M9", 189.660, 192.660],
  ["M9", 189.660, 195.660],
  ["M9", 189.660, 233.660],
  ["M9", 189.660, 236.660],
  ["M9", 189.660, 239.660],
  ["M9", 189.660, 242.660],
  ["M9", 189.660, 245.660],
  ["M9", 239.660, 33.660],
  ["M9", 239.660, 36.660],
  ["M9", 239.660, 39.660],
  ["M9", 239.660, 42.660],
  ["M9", 239.660, 45.660],
  ["M9", 239.660, 83.660],
  ["M9", 239.660, 86.660],
  ["M9", 239.660, 89.660],
  ["M9", 239.660, 92.660],
  ["M9", 239.660, 95.660],
  ["M9", 239.660, 133.660],
  ["M9", 239.660, 136.660],
  ["M9", 239.660, 139.660],
  ["M9", 239.660, 142.660],
  ["M9", 239.660, 145.660],
  ["M9", 239.660, 183.660],
  ["M9", 239.660, 186.660],
  ["M9", 239.660, 189.660],
  ["M9", 239.660, 192.660],
  ["M9", 239.660, 195.660],
  ["M9", 239.660, 233.660],
  ["M9", 239.660, 236.660],
  ["M9", 239.660, 239.660],
  ["M9", 239.660, 242.660],
  ["M9", 239.660, 245.660],
  ["M9", 289.660, 33.660],
  ["M9", 289.660, 36.660],
  ["M9", 289.660, 39.660],
  ["M9", 289.660, 42.660],
  ["M9", 289.660, 45.660],
  ["M9", 289.660, 83.660],
  ["M9", 289.660, 86.660],
  ["M9", 289.660, 89.660],
  ["M9", 289.660, 92.660],
  ["M9", 289.660, 95.660],
  ["M9", 289.660, 133.660],
  ["M9", 289.660, 136.660],
  ["M9", 289.660, 139.660],
  ["M9", 289.660, 142.660],
  ["M9", 289.660, 145.660],
  ["M9", 289.660, 183.660],
  ["M9", 289.660, 186.660],
  ["M9", 289.660, 189.660],
  ["M9", 289.660, 192.660],
  ["M9", 289.660, 195.660],
  ["M9", 289.660, 233.660],
  ["M9", 289.660, 236.660],
  ["M9", 289.660, 239.660],
  ["M9", 289.660, 242.660],
  ["M9", 289.660, 245.660],
  ["M9", 339.660, 33.660],
  ["M9", 339.660, 36.660],
  ["M9", 339.660, 39.660],
  ["M9", 339.660, 42.660],
  ["M9", 339.660, 45.660],
  ["M9", 339.660, 83.660],
  ["M9", 339.660, 86.660],
  ["M9", 339.660, 89.660],
  ["M9", 339.660, 92.660],
  ["M9", 339.660, 95.660],
  ["M9", 339.660, 133.660],
  ["M9", 339.660, 136.660],
  ["M9", 339.660, 139.660],
  ["M9", 339.660, 142.660],
  ["M9", 339.660, 145.660],
  ["M9", 339.660, 183.660],
  ["M9", 339.660, 186.660],
  ["M9", 339.660, 189.660],
  ["M9", 339.660, 192.660],
  ["M9", 339.660, 195.660],
  ["M9", 339.660, 233.660],
  ["M9", 339.660, 236.660],
  ["M9", 339.660, 239.660],
  ["M9", 339.660, 242.660],
  ["M9", 339.660, 245.660],
  ["M9", 389.660, 33.660],
  ["M9", 389.660, 36.660],
  ["M9", 389.660, 39.660],
  ["M9", 389.660, 42.660],
  ["M9", 389.660, 45.660],
  ["M9", 389.660, 83.660],
  ["M9", 389.660, 86.660],
  ["M9", 389.660, 89.660],
  ["M9", 389.660, 92.660],
  ["M9", 389.660, 95.660],
  ["M9", 389.660, 133.660],
  ["M9", 389.660, 136.660],
  ["M9", 389.660, 139.660],
  ["M9", 389.660, 142.660],
  ["M9", 389.660, 145.660],
  ["M9", 389.660, 183.660],
  ["M9", 389.660, 186.660],
  ["M9", 389.660, 189.660],
  ["M9", 389.660, 192.660],
  ["M9", 389.660, 195.660],
  ["M9", 389.660, 233.660],
  ["M9", 389.660, 236.660],
  ["M9", 389.660, 239.660],
  ["M9", 389.660, 242.660],
  ["M9", 389.660, 245.660],
  ["M9", 439.660, 33.660],
  ["M9", 439.660, 36.660],
  ["M9", 439.660, 39.660],
  ["M9", 439.660, 42.660],
  ["M9", 439.660, 45.660],
  ["M9", 439.660, 83.660],
  ["M9", 439.660, 86.660],
  ["M9", 439.660, 89.660],
  ["M9", 439.660, 92.660],
  ["M9", 439.660, 95.660],
  ["M9", 439.660, 133.660],
  ["M9", 439.660, 136.660],
  ["M9", 439.660, 139.660],
  ["M9", 439.660, 142.660],
  ["M9", 439.660, 145.660],
  ["M9", 439.660, 183.660],
  ["M9", 439.660, 186.660],
  ["M9", 439.660, 189.660],
  ["M9", 439.660, 192.660],
  ["M9", 439.660, 195.660],
  ["M9", 439.660, 233.660],
  ["M9", 439.660, 236.660],
  ["M9", 439.660, 239.660],
  ["M9", 439.660, 242.660],
  ["M9", 439.660, 245.660],
  ["M9", 489.660, 33.660],
  ["M9", 489.660, 36.660],
  ["M9", 489.660, 39.660],
  ["M9", 489.660, 42.660],
  ["M9", 489.660, 45.660],
  ["M9", 489.660, 83.660],
  ["M9", 489.660, 86.660],
  ["M9", 489.660, 89.660],
  ["M9", 489.660, 92.660],
  ["M9", 489.660, 95.660],
  ["M9", 489.660, 133.660],
  ["M9", 489.660, 136.660],
  ["M9", 489.660, 139.660],
  ["M9", 489.660, 142.660],
  ["M9", 489.660, 145.660],
  ["M9", 489.660, 183.660],
  ["M9", 489.660, 186.660],
  ["M9", 489.660, 189.660],
  ["M9", 489.660, 192.660],
  ["M9", 489.660, 195.660],
  ["M9", 489.660, 233.660],
  ["M9", 489.660, 236.660],
  ["M9", 489.660, 239.660],
  ["M9", 489.660, 242.660],
  ["M9", 489.660, 245.660],
]
