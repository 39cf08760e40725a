kind = "block"
kit = "asap7"

# twice the planned 50,000 placed cells
cells = 100000

[limits]
# 3% per rail at 1.25 times the heavier workload's power; static drop scales with current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

# shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ctrl_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# functional, capture and bist
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func", "capture", "bist"]
period_ns = 2.222
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.030]

# crossbar ports
[[timing.port]]
name = "xb_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register access
[[timing.port]]
name = "axi_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# test access
[[timing.port]]
name = "tap_*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput, latency and BIST length from the testbench
[[goal]]
figure = "bench_cycles_per_kreq"
max = 2000

[[goal]]
figure = "bench_cycles_per_kresp"
max = 1000

[[goal]]
figure = "bench_miss_latency_max"
max = 8

[[goal]]
figure = "bench_bist_cycles"
max = 40000

# outline fixed at RTL freeze: core 282.42 x 141.21 um, twice as wide as tall at 54%
# starting utilization, inside a die of 286.74 x 145.53 um
[[goal]]
figure = "die_area_um2"
min = 41710
max = 41750
