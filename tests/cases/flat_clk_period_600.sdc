# The functional clock at 600 ps instead of 833 ps.
create_clock -name clk -period 600 [get_ports clk]
