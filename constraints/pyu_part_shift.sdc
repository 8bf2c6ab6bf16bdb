# CLOCK
create_clock -name shift_clk -period 3333 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit's SRAM has a typical view only, so its own delays and checks take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
# The timing views for the top are written with sdc_without_drivers set, because the view writer
# would count the clock port's driving cell into every arc.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# Functional ports keep their functional budgets, now against the shift clock.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]

set core_inputs [get_ports core_* -filter "direction == input"]
set core_outputs [get_ports core_* -filter "direction == output"]
set_input_delay {*}$outside -max 480 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 380 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

set spine_inputs [get_ports {fill_* req_ready cfg_* bist_start}]
set spine_outputs [get_ports {req_valid req_thread* req_slot* req_line* bist_done bist_fail* stat_drop}]
set_input_delay {*}$outside -max 330 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 300 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# RESET
# The column's reset register beside the partition, with the paths through the port gates, as in
# the functional constraints.
set_input_delay {*}$outside -max 250 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 1300 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 1300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
