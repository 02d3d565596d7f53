include = "signoff/wbx_bank_group.limits.toml"
design = "designs/wbx_bank_group.json"

# An earlier database can stand in for the final one, with -D database=build/bank_group/3_stitch.odb
[vars]
database = "build/bank_group/final.odb"

[files]
synth = "build/bank_group/synth.v"
odb = "$database"
gds = "build/bank_group/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/wbx_bank_group.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/wbx_bank_group.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/wbx_bank_group.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/wbx_bank_group.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["models/wbx_macro_fault_pkg.sv", "models/fakeregfile_64x64.sv"]

# The bank group is tested where it stands, so the top's FP register files run in its bench too
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# BANK GROUP PORT BUDGETS
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["wb_*", "rd_en*", "rd_index*", "bist_start", "rst_n", "group_id*", "test_mode", "scan_en", "scan_in*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.030, 0.550]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rd_data*", "cr_free*", "err_drop*", "bist_busy", "bist_done", "bist_fail*", "scan_out*"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.650]
load_ff = 10

# Bank group 3 takes scan_in straight from the top's ports, the others from the group upstream 1 ns
# later, so the budget spans both. Its late end leaves the top 0.5 ns for its route from the port.
# The segment downstream shifts 1 ns before this one.
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [1.0, 1.0]
load_ff = 10

# In shift every other input comes from the top's segment on phase 0, one phase or more before this
# group's edge wherever the group stands
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [20, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis"

# POWER
# The bank group is tested where it stands, so its activity comes from the top's throughput run on
# bank group 0. Supplies are fed over the block's M6 pins.
[power]
mode = "func"
workload = "test=throughput"
# No macro_mw for the register files: their Liberty already charges 5.0 mW each in this workload
# (S3's power report), above the specification's 2.5 mW, and a figure here would be added on top
# The feed points are where the top's M7 straps cross the block's M6 supply pins, written by
# scripts/ir_drop.tcl (make ir-bank-group) from the top's grid
sources.VDD = [
  ["M6", 4.320, 120.237],
  ["M6", 8.100, 120.237],
  ["M6", 18.900, 120.237],
  ["M6", 29.700, 120.237],
  ["M6", 40.500, 120.237],
  ["M6", 51.300, 120.237],
  ["M6", 4.320, 114.837],
  ["M6", 8.100, 114.837],
  ["M6", 18.900, 114.837],
  ["M6", 29.700, 114.837],
  ["M6", 40.500, 114.837],
  ["M6", 51.300, 114.837],
  ["M6", 4.320, 98.637],
  ["M6", 8.100, 98.637],
  ["M6", 18.900, 98.637],
  ["M6", 29.700, 98.637],
  ["M6", 40.500, 98.637],
  ["M6", 51.300, 98.637],
  ["M6", 4.320, 93.237],
  ["M6", 8.100, 93.237],
  ["M6", 18.900, 93.237],
  ["M6", 29.700, 93.237],
  ["M6", 40.500, 93.237],
  ["M6", 51.300, 93.237],
  ["M6", 4.320, 87.837],
  ["M6", 8.100, 87.837],
  ["M6", 18.900, 87.837],
  ["M6", 29.700, 87.837],
  ["M6", 40.500, 87.837],
  ["M6", 51.300, 87.837],
  ["M6", 4.320, 82.437],
  ["M6", 8.100, 82.437],
  ["M6", 18.900, 82.437],
  ["M6", 29.700, 82.437],
  ["M6", 40.500, 82.437],
  ["M6", 51.300, 82.437],
  ["M6", 4.320, 66.237],
  ["M6", 8.100, 66.237],
  ["M6", 18.900, 66.237],
  ["M6", 29.700, 66.237],
  ["M6", 40.500, 66.237],
  ["M6", 51.300, 66.237],
  ["M6", 4.320, 60.837],
  ["M6", 8.100, 60.837],
  ["M6", 18.900, 60.837],
  ["M6", 29.700, 60.837],
  ["M6", 40.500, 60.837],
  ["M6", 51.300, 60.837],
  ["M6", 4.320, 55.437],
  ["M6", 8.100, 55.437],
  ["M6", 18.900, 55.437],
  ["M6", 29.700, 55.437],
  ["M6", 40.500, 55.437],
  ["M6", 51.300, 55.437],
  ["M6", 4.320, 39.237],
  ["M6", 8.100, 39.237],
  ["M6", 18.900, 39.237],
  ["M6", 29.700, 39.237],
  ["M6", 40.500, 39.237],
  ["M6", 51.300, 39.237],
  ["M6", 4.320, 33.837],
  ["M6", 8.100, 33.837],
  ["M6", 18.900, 33.837],
  ["M6", 29.700, 33.837],
  ["M6", 40.500, 33.837],
  ["M6", 51.300, 33.837],
  ["M6", 4.320, 28.437],
  ["M6", 8.100, 28.437],
  ["M6", 18.900, 28.437],
  ["M6", 29.700, 28.437],
  ["M6", 40.500, 28.437],
  ["M6", 51.300, 28.437],
  ["M6", 4.320, 23.037],
  ["M6", 8.100, 23.037],
  ["M6", 18.900, 23.037],
  ["M6", 29.700, 23.037],
  ["M6", 40.500, 23.037],
  ["M6", 51.300, 23.037],
  ["M6", 4.320, 6.837],
  ["M6", 8.100, 6.837],
  ["M6", 18.900, 6.837],
  ["M6", 29.700, 6.837],
  ["M6", 40.500, 6.837],
  ["M6", 51.300, 6.837],
  ["M6", 4.320, 1.437],
  ["M6", 8.100, 1.437],
  ["M6", 18.900, 1.437],
  ["M6", 29.700, 1.437],
  ["M6", 40.500, 1.437],
  ["M6", 51.300, 1.437],
]
sources.VSS = [
  ["M6", 5.120, 119.853],
  ["M6", 31.310, 119.853],
  ["M6", 2.700, 119.853],
  ["M6", 13.500, 119.853],
  ["M6", 24.300, 119.853],
  ["M6", 35.100, 119.853],
  ["M6", 45.900, 119.853],
  ["M6", 56.700, 119.853],
  ["M6", 5.120, 114.453],
  ["M6", 31.310, 114.453],
  ["M6", 2.700, 114.453],
  ["M6", 13.500, 114.453],
  ["M6", 24.300, 114.453],
  ["M6", 35.100, 114.453],
  ["M6", 45.900, 114.453],
  ["M6", 56.700, 114.453],
  ["M6", 5.120, 98.253],
  ["M6", 31.310, 98.253],
  ["M6", 2.700, 98.253],
  ["M6", 13.500, 98.253],
  ["M6", 24.300, 98.253],
  ["M6", 35.100, 98.253],
  ["M6", 45.900, 98.253],
  ["M6", 56.700, 98.253],
  ["M6", 5.120, 92.853],
  ["M6", 31.310, 92.853],
  ["M6", 2.700, 92.853],
  ["M6", 13.500, 92.853],
  ["M6", 24.300, 92.853],
  ["M6", 35.100, 92.853],
  ["M6", 45.900, 92.853],
  ["M6", 56.700, 92.853],
  ["M6", 5.120, 87.453],
  ["M6", 31.310, 87.453],
  ["M6", 2.700, 87.453],
  ["M6", 13.500, 87.453],
  ["M6", 24.300, 87.453],
  ["M6", 35.100, 87.453],
  ["M6", 45.900, 87.453],
  ["M6", 56.700, 87.453],
  ["M6", 5.120, 82.053],
  ["M6", 31.310, 82.053],
  ["M6", 2.700, 82.053],
  ["M6", 13.500, 82.053],
  ["M6", 24.300, 82.053],
  ["M6", 35.100, 82.053],
  ["M6", 45.900, 82.053],
  ["M6", 56.700, 82.053],
  ["M6", 5.120, 65.853],
  ["M6", 31.310, 65.853],
  ["M6", 2.700, 65.853],
  ["M6", 13.500, 65.853],
  ["M6", 24.300, 65.853],
  ["M6", 35.100, 65.853],
  ["M6", 45.900, 65.853],
  ["M6", 56.700, 65.853],
  ["M6", 5.120, 60.453],
  ["M6", 31.310, 60.453],
  ["M6", 2.700, 60.453],
  ["M6", 13.500, 60.453],
  ["M6", 24.300, 60.453],
  ["M6", 35.100, 60.453],
  ["M6", 45.900, 60.453],
  ["M6", 56.700, 60.453],
  ["M6", 5.120, 55.053],
  ["M6", 31.310, 55.053],
  ["M6", 2.700, 55.053],
  ["M6", 13.500, 55.053],
  ["M6", 24.300, 55.053],
  ["M6", 35.100, 55.053],
  ["M6", 45.900, 55.053],
  ["M6", 56.700, 55.053],
  ["M6", 5.120, 38.853],
  ["M6", 31.310, 38.853],
  ["M6", 2.700, 38.853],
  ["M6", 13.500, 38.853],
  ["M6", 24.300, 38.853],
  ["M6", 35.100, 38.853],
  ["M6", 45.900, 38.853],
  ["M6", 56.700, 38.853],
  ["M6", 5.120, 33.453],
  ["M6", 31.310, 33.453],
  ["M6", 2.700, 33.453],
  ["M6", 13.500, 33.453],
  ["M6", 24.300, 33.453],
  ["M6", 35.100, 33.453],
  ["M6", 45.900, 33.453],
  ["M6", 56.700, 33.453],
  ["M6", 5.120, 28.053],
  ["M6", 31.310, 28.053],
  ["M6", 2.700, 28.053],
  ["M6", 13.500, 28.053],
  ["M6", 24.300, 28.053],
  ["M6", 35.100, 28.053],
  ["M6", 45.900, 28.053],
  ["M6", 56.700, 28.053],
  ["M6", 5.120, 22.653],
  ["M6", 31.310, 22.653],
  ["M6", 2.700, 22.653],
  ["M6", 13.500, 22.653],
  ["M6", 24.300, 22.653],
  ["M6", 35.100, 22.653],
  ["M6", 45.900, 22.653],
  ["M6", 56.700, 22.653],
  ["M6", 5.120, 6.453],
  ["M6", 31.310, 6.453],
  ["M6", 2.700, 6.453],
  ["M6", 13.500, 6.453],
  ["M6", 24.300, 6.453],
  ["M6", 35.100, 6.453],
  ["M6", 45.900, 6.453],
  ["M6", 56.700, 6.453],
  ["M6", 5.120, 1.053],
  ["M6", 31.310, 1.053],
  ["M6", 2.700, 1.053],
  ["M6", 13.500, 1.053],
  ["M6", 24.300, 1.053],
  ["M6", 35.100, 1.053],
  ["M6", 45.900, 1.053],
  ["M6", 56.700, 1.053],
]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank group has no logic on test_mode, because its flops shift under scan_en alone and the top's clock muxes take test_mode. The port stays so that every partition has the same test interface."
