# fundao-qm limits, from the specification
kind = "block"
kit = "asap7"
cells = 170000                    # ceiling, twice the planned 85,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full access, estimates
[power.macro_mw]
fakeram7_256x256 = 6.0
fakeram7_2048x39 = 4.0
fakeregfile_128x64 = 2.0
fakeram7_256x32 = 1.5

# Clocks
[[timing.clock]]
name = "clk_cfg"
modes = ["func", "bist"]
period_ns = 1.628
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Ingress, west
[[timing.port]]
name = ["ing_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Grants and feedback, north
[[timing.port]]
name = ["grt_*", "fb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# Egress, east
[[timing.port]]
name = ["eg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# AXI4-Lite, south
[[timing.port]]
name = ["cfg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.730]
output_ns = [0.0, 0.730]

# Clock roots
[[timing.port]]
name = ["clk", "clk_cfg"]
driver = "BUFx8_ASAP7_75t_L"

# Other ports at the core clock
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Throughput, from the workload run
[[goal]]
figure = "bench_ingress_bytes_per_cycle"
min = 15.84

[[goal]]
figure = "bench_egress_bytes_per_cycle"
min = 15.84

[[goal]]
figure = "bench_assembly_bytes_per_cycle"
min = 15.84

[[goal]]
figure = "bench_feedback_per_cycle"
min = 0.99

# Latency without contention
[[goal]]
figure = "bench_retx_latency_cycles"
max = 9

[[goal]]
figure = "bench_ack_to_alloc_cycles"
max = 6

# BIST length
[[goal]]
figure = "bench_bist_cycles"
max = 39999

# Outline, fixed at RTL freeze: 56% of the frozen netlist's 80,100 um2 of
# cells and SRAMs, which at 1.5:1 is about 463 x 309 um
[[goal]]
figure = "die_area_um2"
max = 143100
