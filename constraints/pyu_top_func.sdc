# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode and capture run with test_mode low, which opens every phase gate, and with
# scan_en low. The layout sets sdc_test_pins_free instead, because its timer passes no clock
# through a gate whose enable is held at 1, and so that its hold repair also sees shift paths.
set test_pins_free [expr {[info exists ::sdc_test_pins_free] && $::sdc_test_pins_free}]
if {!$test_pins_free} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# CROSSINGS
# pclk is asynchronous to clk. Settings, commands and status cross only by request and
# acknowledge through two-flop synchronizers, so each direction keeps a bound of one clk period
# from launch to capture and needs no hold check.
set_max_delay -ignore_clock_latency 833 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# RESET PINS
# rst_n and presetn are asynchronous inputs. Their paths to the first stages of the reset
# synchronizers keep the crossings' bound and need no hold check.
set reset_sync_inputs [get_pins {u_reset.u_sync_clk.stage1*/D u_reset.u_sync_pclk.stage1*/D u_reset.u_sync_preset_clk.stage1*/D}]
set_max_delay -ignore_clock_latency 833 -from [get_ports {rst_n presetn}] -to $reset_sync_inputs
set_false_path -hold -from [get_ports {rst_n presetn}] -to $reset_sync_inputs

# rst_n also gates m_axi_arvalid, m_axi_rready and the core readies and valids, which must be low
# in the cycle in which it falls. These paths get one clk period less the setup uncertainty, and the
# timer takes the port's output budget off that, which leaves 833 - 25 - 420 = 388 ps to an AXI4
# port and 833 - 25 - 330 = 478 ps to a core port. They need no hold check, because the pin has no
# launching clock and a rising pin never reaches a port. The other input of every gate stays at its
# reset value for four clk cycles after the pin rises.
set reset_gated_ports [get_ports {m_axi_arvalid m_axi_rready core*_yield_ready core*_resume_valid core*_ls_ready core*_ls_rvalid}]
set_max_delay -ignore_clock_latency 808 -from [get_ports rst_n] -to $reset_gated_ports
set_false_path -hold -from [get_ports rst_n] -to $reset_gated_ports

# The pin gates the handshake inputs behind those ports as well: the cores' valids and resume
# readies on their way into the partitions, ARREADY into the AR register and RVALID into the R
# register. It must reach them in the cycle in which it falls, so these paths keep the same bound.
# A rising pin reaches them only while the partitions and those registers are still in reset, so
# they need no hold check either.
set reset_gated_inputs [get_pins {u_part*/core_yield_valid u_part*/core_resume_ready u_part*/core_ls_valid u_axi_ar.*/D u_axi_r.beat_valid*/D}]
set_max_delay -ignore_clock_latency 808 -from [get_ports rst_n] -to $reset_gated_inputs
set_false_path -hold -from [get_ports rst_n] -to $reset_gated_inputs

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The layout's ECO can also ask the AXI4 inputs for a margin beyond their budget
# (sdc_axi_input_margin), for the reason given there. Sign-off leaves it unset.
set axi_input_margin [expr {[info exists ::sdc_axi_input_margin] ? $::sdc_axi_input_margin : 0}]
set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$outside -max [expr {420 + $axi_input_margin}] $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 420 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

set core_inputs [get_ports core* -filter "direction == input"]
set core_outputs [get_ports core* -filter "direction == output"]
set_input_delay {*}$outside -max 330 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 330 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# The layout's ECO can ask the bus outputs for a margin beyond their budget
# (sdc_bus_output_margin), for the reason given there. Sign-off leaves it unset.
set bus_output_margin [expr {[info exists ::sdc_bus_output_margin] ? $::sdc_bus_output_margin : 0}]
set_input_delay {*}$outside -max 375 [get_ports bus_in*]
set_input_delay {*}$outside -min 0 [get_ports bus_in*]
set_output_delay {*}$outside -max [expr {375 + $bus_output_margin}] [get_ports bus_out*]
set_output_delay {*}$outside -min 0 [get_ports bus_out*]

# Scan pins carry no data in this mode. They keep a nominal 100 ps outside so that their paths stay
# timed, and shift mode holds them to 1.3 ns.
set scan_inputs [get_ports scan_in*]
if {$test_pins_free} {
  set scan_inputs [get_ports {test_mode scan_en scan_in*}]
}
set_input_delay {*}$outside -max 100 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 100 [get_ports {scan_out* scan_phase}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out* scan_phase}]

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# presetn also gates apb_pready. The specification allows no set_max_delay above 833 ps, less than
# the port's output budget, so this path is timed as from an APB input. Its outside delay is 100 ps
# and not the APB budget, because it counts on the path to the clk side's synchronizer too, which
# keeps 833 ps. That leaves apb_pready 10,000 - 25 - 100 - 4,000 = 5,875 ps, with its hold check.
set_input_delay {*}$apb_outside -max 100 [get_ports presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports presetn]
