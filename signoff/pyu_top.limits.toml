kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "clk"
modes = ["func", "shift"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 3.333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
optional = true
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "core*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = "bus_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.3]
output_ns = [0.0, 1.3]

[[goal]]
figure = "bench_fill_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_bus_latency_cycles"
min = 2
max = 2

# Outline at RTL freeze: 342.720 x 263.808 um from the partitions at 62% utilization, within 1%
[[goal]]
figure = "die_area_um2"
min = 89508
max = 91316
