kind = "block"
kit = "asap7"
cells = 34000                       # twice the top's own estimate of 17,000

[limits]
ir_drop_pct = 1.6                   # 3% at 1.25 times the workload, less the bank group's 0.8%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = ["core_clk*"]
modes = ["func", "capture", "mbist", "shift"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = ["hclk*"]
modes = ["func", "capture", "mbist", "shift"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = ["tck*"]
modes = ["func", "capture", "mbist", "shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = ["shift_clk*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# CORE CLOCK INTERFACES
[[timing.port]]
name = ["wb_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.030, 0.610]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rq_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.030, 0.555]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["op_*"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.500]
load_ff = 10

[[timing.port]]
name = ["cr_*"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.445]
load_ff = 10

# AHB-LITE
[[timing.port]]
name = ["h*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.030, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SHIFT, TEST AND TAP PORTS
[[timing.port]]
name = ["*"]
modes = ["func", "capture", "mbist", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_results_per_cycle"
min = 8.0

[[goal]]
figure = "bench_reads_per_cycle"
min = 10.0

[[goal]]
figure = "bench_max_read_latency_cycles"
max = 5

[[goal]]
figure = "bench_max_write_to_read_cycles"
max = 4

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 128300                        # 505.4 x 252.7 um, 2:1 around four bank groups of 61.0 x 122.0 um
