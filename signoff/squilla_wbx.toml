include = "signoff/squilla_wbx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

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
