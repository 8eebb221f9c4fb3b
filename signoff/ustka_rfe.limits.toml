# Ustka-RFE sign-off limits

kind = "block"
kit = "asap7"

# ceiling, twice the planned size
cells = 164000

[limits]
ir_drop_pct = 3

# Clocks, functional mode
[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 1.4814
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# Clocks, scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Port budgets, functional mode
[[timing.port]]
name = "rx_axis_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "tx_axis_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.670]
output_ns = [0.0, 0.670]

# Port budgets, scan ports and shift mode
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# Drivers and loads, every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"

# Macro power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_64x256 = 1.5

# Throughput and latency, from the workload run
[[goal]]
figure = "bench_ingress_cycles_1500"
max = 47

[[goal]]
figure = "bench_egress_cycles_1500"
max = 47

[[goal]]
figure = "bench_latency_cycles"
max = 17

# Outline at RTL freeze: the 58% die of the frozen netlist's cell, tap and macro area
[[goal]]
figure = "die_area_um2"
max = 157300
