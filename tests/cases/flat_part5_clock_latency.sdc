# Partition 5 clocked at an ideal 600 ps from its clock pin, about 150 ps after the latest clock
# pin of partition 4, which shares its shift phase.
set_clock_latency 600 [get_pins u_part5/clk]
