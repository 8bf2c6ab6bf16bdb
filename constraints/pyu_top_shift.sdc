# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# PHASE CLOCKS
# Phase gate k passes one clk pulse in four, one clk period after gate k-1, so each phase clock
# is generated on its gates' outputs from the edges of clk. The top's own regions and partitions
# 0 and 1 take phase 0, and each later pair of partitions the next phase.
create_generated_clock -name shift_clk0 -source [get_ports clk] -master_clock clk -edges {1 2 9} \
  [get_pins {g_pair\[0\].u_gate.u_icg/GCLK u_gate_west.u_icg/GCLK u_gate_east.u_icg/GCLK u_gate_root.u_icg/GCLK
    u_gate_fill.u_icg/GCLK g_spine_column*.u_gate.u_icg/GCLK g_spine_node2*.u_gate.u_icg/GCLK}]
create_generated_clock -name shift_clk1 -source [get_ports clk] -master_clock clk -edges {3 4 11} \
  [get_pins {g_pair\[1\].u_gate.u_icg/GCLK}]
create_generated_clock -name shift_clk2 -source [get_ports clk] -master_clock clk -edges {5 6 13} \
  [get_pins {g_pair\[2\].u_gate.u_icg/GCLK}]
create_generated_clock -name shift_clk3 -source [get_ports clk] -master_clock clk -edges {7 8 15} \
  [get_pins {g_pair\[3\].u_gate.u_icg/GCLK}]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# test_mode high hands the phase gates to the shift clock generator. scan_en stays free, because
# it is timed as a scan pin here.
set_case_analysis 1 [get_ports test_mode]

# CROSSINGS
# pclk is asynchronous to the phase 0 clock that the clk side of the register block takes in
# shift. Each direction keeps a bound of one clk period and needs no hold check.
set_max_delay -ignore_clock_latency 833 -from [get_clocks pclk] -to [get_clocks shift_clk0]
set_max_delay -ignore_clock_latency 833 -from [get_clocks shift_clk0] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks shift_clk0]
set_false_path -hold -from [get_clocks shift_clk0] -to [get_clocks pclk]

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
# Each port is timed against the phase clock of the registers behind it, with its functional
# budget, and the scan pins against the phase of their chain at 1.3 ns.
source /opt/signoff/sdc.tcl

# PHASE REFERENCES
# Phases 1 to 3 clock no register of the top's own, only partitions, so the mean arrival finds no
# register to count from and would leave the ports on the ideal edge, about 700 ps ahead of the
# registers. The partitions' registers are balanced with the top's own (their clock pins are
# delayed until pin and insertion meet the top's mean arrival), so such a phase's ports count from
# a virtual clock on the phase's edges with the mean arrival of phase 0's registers as its latency.
# Run R11 showed that the sign-off measures these ports against that same mean; a reference built
# from the partitions' pins and the view's insertion lay 50 to 64 ps earlier.
proc phase_reference {phase} {
  set clock shift_clk$phase
  set options [at_mean_arrival $clock]
  if {[llength $options] > 2 || [llength [at_mean_arrival shift_clk0]] <= 2} {
    return $options
  }
  set latency [mean_clock_arrival shift_clk0]
  set rise [expr {$phase * 833.0}]

  # Virtual reference of the phase's partition registers
  create_clock -name ${clock}_registers -period [expr {4 * 833.0}] -waveform [list $rise [expr {$rise + 416.5}]]
  set_clock_latency -source $latency [get_clocks ${clock}_registers]
  set_clock_uncertainty -setup 25 [get_clocks ${clock}_registers]
  set_clock_uncertainty -hold 8 [get_clocks ${clock}_registers]
  return [list -clock ${clock}_registers]
}

for {set phase 0} {$phase < 4} {incr phase} {
  set outside($phase) [phase_reference $phase]
}

set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$outside(0) -max 420 $axi_inputs
set_input_delay {*}$outside(0) -min 0 $axi_inputs
set_output_delay {*}$outside(0) -max 420 $axi_outputs
set_output_delay {*}$outside(0) -min 0 $axi_outputs

set_input_delay {*}$outside(0) -max 375 [get_ports bus_in*]
set_input_delay {*}$outside(0) -min 0 [get_ports bus_in*]
set_output_delay {*}$outside(0) -max 375 [get_ports bus_out*]
set_output_delay {*}$outside(0) -min 0 [get_ports bus_out*]

for {set core 0} {$core < 8} {incr core} {
  set phase [expr {$core / 2}]
  set core_inputs [get_ports core${core}_* -filter "direction == input"]
  set core_outputs [get_ports core${core}_* -filter "direction == output"]
  set_input_delay {*}$outside($phase) -max 330 $core_inputs
  set_input_delay {*}$outside($phase) -min 0 $core_inputs
  set_output_delay {*}$outside($phase) -max 330 $core_outputs
  set_output_delay {*}$outside($phase) -min 0 $core_outputs
}

# SCAN PINS
# Partition p owns scan bits 6p to 6p+5 and the top's chains follow from bit 48, all on phase 0.
set part_chains 6
set chains [llength [get_ports scan_in\[*\]]]
for {set bit 0} {$bit < $chains} {incr bit} {
  set phase [expr {$bit < 8 * $part_chains ? $bit / (2 * $part_chains) : 0}]
  set_input_delay {*}$outside($phase) -max 1300 [get_ports scan_in\[$bit\]]
  set_input_delay {*}$outside($phase) -min 0 [get_ports scan_in\[$bit\]]
  set_output_delay {*}$outside($phase) -max 1300 [get_ports scan_out\[$bit\]]
  set_output_delay {*}$outside($phase) -min 0 [get_ports scan_out\[$bit\]]
}

# The tester aligns scan_en and the marker to phase 0.
set_input_delay {*}$outside(0) -max 1300 [get_ports scan_en]
set_input_delay {*}$outside(0) -min 0 [get_ports scan_en]

# The generator samples scan_en on every clk edge but reads its copy only at the wrap of the phase
# counter, and its shift enable reads the pin only at the edge that ends count 2. Both are two clk
# periods after the shift frame's phase 0 edge that the pin is timed from, and other samples are
# overwritten or ignored, so setup is checked at the second clk edge and hold at the launch edge.
# The formal check of the generator (make formal) proves that the gate enables and the shift enable
# depend on that one sample only.
set scan_en_readers [get_pins {u_clkgen.scan_en_q*/D u_clkgen.shift_enable*/D}]
set_multicycle_path -setup -end 2 -from [get_ports scan_en] -to $scan_en_readers
set_multicycle_path -hold -end 1 -from [get_ports scan_en] -to $scan_en_readers
set_output_delay {*}$outside(0) -max 1300 [get_ports scan_phase]
set_output_delay {*}$outside(0) -min 0 [get_ports scan_phase]

# SHIFT ENABLE
# The generator changes its shift enable only at edges after which every phase gate stays closed
# for one more clk edge (make formal, clkgen_wrap_read), so a path from it to a register on a phase
# clock has two clk periods. The partitions' views leave the paths inside them out, because the
# views are written with scan_en held at 0, and flat timing counts them.
set_multicycle_path -setup -start 2 -from [get_pins u_clkgen.shift_enable*/CLK] \
  -to [get_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}]
set_multicycle_path -hold -start 1 -from [get_pins u_clkgen.shift_enable*/CLK] \
  -to [get_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}]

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
