kind = "block"
kit = "asap7"
cells = 38000                       # twice the bank group's estimate of 19,000

[limits]
ir_drop_pct = 0.8                   # 3% at 1.25 times the workload, less the top's 1.6%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# CLOCKS
[[timing.clock]]
name = ["core_clk*"]
modes = ["func", "capture", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = ["shift_clk*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 7480                          # 61.0 x 122.0 um, the 2:1 outline at 46% starting utilization
