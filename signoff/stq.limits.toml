# Store queue: limits from its specification
kind = "block"
kit = "asap7"
cells = 102000

[timing]
max_delay_ns = 1.176

# Core and debug-fabric clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.070]

# Scan shift runs both clocks at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.070]

# Functional port budgets, by interface
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.18]
output_ns = [0.0, 1.18]

[[timing.port]]
name = "rob_*"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan shift port budgets
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 3

[power]
macro_mw = { fakeregfile_32x46 = 1.2 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput and latency from the sustained workload
[[goal]]
figure = "bench_search_per_kcycle"
min = 3000

[[goal]]
figure = "bench_store_write_per_kcycle"
min = 2000

[[goal]]
figure = "bench_drain_per_kcycle"
min = 1000

[[goal]]
figure = "bench_load_latency_cycles"
max = 6

# Outline at RTL freeze: the L sized for 50% starting utilization, bounding box 138.672 x 172.800 um
[[goal]]
figure = "die_area_um2"
max = 23963
