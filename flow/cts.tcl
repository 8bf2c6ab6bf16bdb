source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

# Hold repair must see the shift paths too, so the SDC leaves the test pins free here.
set ::sdc_test_pins_free 1
load_stage place
load_fast_corner
release_static_inputs
apply_layout_hooks
set block [layout_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# SCAN ENABLE TREE
# Placement saw scan_en under case analysis and left it with every scan flop on one net.
estimate_parasitics -placement
repair_design
detailed_placement

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well ahead of the flops.
# Their clock pins are taken off the gates that drive them while the tree is built, so that
# each gate is balanced as a register, and are put back afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $clock_tree_macros} {
    set pin [$inst findITerm $macro_clock_pin]
    lappend macro_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  {*}$clock_tree_options

# Each SRAM's own clock gate drives its clock pin alone. The gate from synthesis is the
# smallest, which gave the SRAM clock a slew of 170 ps at FF and put it 110 ps behind the flops,
# so it is sized up here, where the tree's repair would leave it.
foreach {pin net} $macro_clocks {
  $pin connect $net
  foreach driver [$net getITerms] {
    set gate [$driver getInst]
    if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
      $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]
    }
  }
}

# CLOCK TAPS
# A register that only enables a clock gate is moved onto that gate's own clock net, so that
# the gating check compares equal latencies instead of the gate's tap against the full depth
# of the tree below it. Long new branches are buffered.
foreach {pattern gate_name} $clock_taps {
  set tap [[[$block findInst $gate_name] findITerm CLK] getNet]
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set pin [$inst findITerm CLK]
      $pin disconnect
      $pin connect $tap
      puts "Clock tap: [$inst getName] on [$tap getName]"
    }
  }
}
if {[llength $clock_taps] > 0} {
  repair_clock_nets
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC)
release_static_inputs
set_wire_estimates
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement

write_stage_report cts
save_stage cts
