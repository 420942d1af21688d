# xhci_ccm: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# planned size is about 31,000 cells; this ceiling is twice that
cells = 62000

[limits]
# 2% per rail at 1.25 times each workload's current
ir_drop_pct = 1.6

[routing]
# TopMetal2 belongs to the chip
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# clocks

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# each scan group shifts on one test clock cycle in three
[[timing.clock]]
name = ["shift_clk0", "shift_clk1", "shift_clk2"]
modes = ["shift"]
period_ns = 30.0
uncertainty_ns = [0.05, 0.30]
optional = true

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.30]

# ports

[[timing.port]]
name = ["core_clk", "reg_clk", "test_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["core_rst_n", "reg_rst_n", "test_mode"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["dma_*"]
modes = ["func", "mbist", "capture", "shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["ctx_*"]
modes = ["func", "mbist", "capture", "shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["evt_*"]
modes = ["func", "mbist", "capture", "shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["reg_*"]
modes = ["func", "mbist", "capture", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 25

[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist", "capture", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 25

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 25

# throughput, from the bench's workload run

[[goal]]
figure = "bench_lookup_interval_cycles"
max = 1.0

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 6

[[goal]]
figure = "bench_command_interval_cycles"
max = 16

# outline, fixed at RTL freeze: a 3:2 die at 52% utilization of the routed
# cell area (848,660 um2) and the twelve SRAMs (1,084,702 um2); later
# releases keep this outline, pins and taps, which the chip abuts

[[goal]]
figure = "die_area_um2"
max = 3810000
