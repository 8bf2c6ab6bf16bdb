kind = "block"
kit = "asap7"
cells = 80000

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 3.333
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "bench_wake_to_resume_max"
max = 6

[[goal]]
figure = "bench_resume_per_kcycle"
min = 1000

# Outline at RTL freeze: 66.240 x 122.112 um at 62% planned utilization, within 1%
[[goal]]
figure = "die_area_um2"
min = 8008
max = 8170
