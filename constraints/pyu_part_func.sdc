# CLOCK
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit's SRAM has a typical view only, so its own delays and checks take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# MODE
# Functional mode and capture run with scan_en low. The layout sets sdc_test_pins_free instead,
# so that its hold repair also sees the shift paths.
set test_pins_free [expr {[info exists ::sdc_test_pins_free] && $::sdc_test_pins_free}]
if {!$test_pins_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The timing views for the top are written with sdc_without_drivers set, because the view writer
# would count the clock port's driving cell into every arc.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# Core links meet 330 ps at the top's pins. Between those pins and ours stand the top's port
# buffer (BUFx4, 42 ps at SS into 2 fF) and 4 um of wire, so 380 ps is taken outside. Inputs
# take 100 ps more, because the top counts them from the late arrival of its registers, about
# 730 ps after its clock pin, and the yield queue's entry gates take them about 166 ps ahead of
# the mean arrival of our registers. Run R10 met 440 ps here with 33.7 ps to spare while the top
# missed the same path by 16.1 ps.
# Spine ports are registered at the top within 200 um. Clock to output (76 ps) and two buffered
# 100 um segments (95 ps each) give 266 ps, and 300 ps is taken outside, with 30 ps more on
# inputs for the same reason.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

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
# rst_n comes from the reset register of the partition's column, which stands in the spine beside
# the partition's spine edge, so it takes 250 ps and not a spine port's 330 ps (see the partition
# budgets of the specification). It holds the core readies and valids and req_valid low in the
# cycle in which it falls, through one gate at each port, and these paths need no exception:
# 833 - 250 - 380 - 25 = 178 ps are left from the spine edge to a core output across the
# partition, and 833 - 250 - 300 - 25 = 258 ps to req_valid.
set_input_delay {*}$outside -max 250 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan pins carry no data in this mode, and shift mode holds them to 1.3 ns. They stand on the
# spine edge, and the inputs keep the spine ports' budget so that their paths stay timed. The
# outputs run along the spine to the top's scan pins on the west edge, which keep a nominal 100 ps
# outside. From the east partitions that takes about 235 ps of buffered wire (run L01), so 400 ps
# is taken outside here.
set scan_inputs [get_ports scan_in*]
if {$test_pins_free} {
  set scan_inputs [get_ports {scan_en scan_in*}]
}
set_input_delay {*}$outside -max 330 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
