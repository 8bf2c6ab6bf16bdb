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

# CLOCK TRUNK
# clk runs from its port along the middle of the spine as a chain of buffers, one where each
# partition pair's gate stands. The gates of the top's own registers share one branch from the
# first buffer, so that the delay that balances them against the partitions' insertion is common
# to all their paths. Other sinks of the port go to the nearest buffer. The tree builder then
# works only below the gates, so the trunk stays as placed.
set gated_nets {}
set partition_gates {}
set top_gates {}
if {[info exists clock_trunk_buffer]} {
  set port_net [[$block findBTerm $scan_clock] getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    lappend gated_nets [$gated getName]
    set feeds_block 0
    foreach load [$gated getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set feeds_block 1
      }
    }
    if {$feeds_block} {
      lappend partition_gates $inst
    } else {
      lappend top_gates $inst
    }
  }
  set gates [concat $partition_gates $top_gates]

  set xs [lmap gate $partition_gates {um [lindex [$gate getLocation] 0]}]
  lappend xs [tcl::mathfunc::min {*}[lmap gate $gates {um [lindex [$gate getLocation] 0]}]]
  set taps {}
  foreach x [lsort -real $xs] {
    if {[llength $taps] == 0 || $x - [lindex $taps end] > $clock_trunk_merge} {
      lappend taps $x
    }
  }

  set row_south 0.0
  set row_north [um [[$block getDieArea] yMax]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      set box [$inst getBBox]
      if {[um [$box yMax]] < [um [[$block getDieArea] yMax]] / 2} {
        set row_south [expr {max($row_south, [um [$box yMax]])}]
      } else {
        set row_north [expr {min($row_north, [um [$box yMin]])}]
      }
    }
  }
  set trunk_y [expr {($row_south + $row_north) / 2}]

  set master [[ord::get_db] findMaster $clock_trunk_buffer]
  set sinks [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set source $port_net
  set tap_nets {}
  foreach x $taps {
    set index [llength $tap_nets]
    set buffer [odb::dbInst_create $block $master clock_trunk_$index]
    $buffer setLocation [dbu $x] [dbu $trunk_y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set source [odb::dbNet_create $block clock_trunk_$index]
    $source setSigType CLOCK
    [$buffer findITerm Y] connect $source
    lappend tap_nets $source
  }

  set top_root [odb::dbInst_create $block $master clock_top]
  $top_root setLocation [dbu [lindex $taps 0]] [dbu $trunk_y]
  $top_root setPlacementStatus PLACED
  [$top_root findITerm A] connect [lindex $tap_nets 0]
  set top_net [odb::dbNet_create $block clock_top]
  $top_net setSigType CLOCK
  [$top_root findITerm Y] connect $top_net

  foreach iterm $sinks {
    $iterm disconnect
    if {[$iterm getInst] in $top_gates} {
      $iterm connect $top_net
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set nearest 0
    for {set index 1} {$index < [llength $taps]} {incr index} {
      if {abs([um $x] - [lindex $taps $index]) < abs([um $x] - [lindex $taps $nearest])} {
        set nearest $index
      }
    }
    $iterm connect [lindex $tap_nets $nearest]
  }
  puts [format "Clock trunk: %d buffers at y = %.1f um, x = %s, and a branch to %d gates of the top" \
    [llength $taps] $trunk_y $taps [llength $top_gates]]
  connect_supplies
  detailed_placement
  estimate_parasitics -placement
  repair_clock_nets
}

# CLOCK TREE
if {[llength $gated_nets] > 0} {
  lappend clock_tree_options -clk_nets $gated_nets
}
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
      dict lappend tapped $gate_name [get_full_name [get_pins [$inst getName]/CLK]]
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
# GATE BALANCE
# Below a trunk each gate's tree is built alone. The gates whose sinks are clocked early get
# buffers at their clock input until their mean latency meets that of the latest gate. A
# partition's latency is that of its clock pin plus the insertion delay that its view gives.
proc clock_leaves {net} {
  set leaves {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend leaves $iterm
      }
    }
  }
  return $leaves
}

proc gate_latency {gate} {
  set latencies {}
  set leaves [clock_leaves [[$gate findITerm GCLK] getNet]]
  set step [expr {max(1, [llength $leaves] / 12)}]
  for {set index 0} {$index < [llength $leaves]} {incr index $step} {
    set inst [[lindex $leaves $index] getInst]
    set insertion 0.0
    if {[[$inst getMaster] isBlock]} {
      set pin [get_pins [$inst getName]/$::partition_data_pin]
      set insertion [partition_insertion]
    } else {
      set pin [get_pins -quiet [$inst getName]/D]
    }
    if {[llength $pin] == 1 && ![catch {capture_latency $pin} latency]} {
      lappend latencies [expr {$latency + $insertion}]
    }
  }
  if {[llength $latencies] == 0} {
    error "no clock latency below [$gate getName]"
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

if {[info exists clock_trunk_buffer]} {
  set target 0.0
  foreach gate $gates {
    set target [expr {max($target, [gate_latency $gate])}]
  }

  # The shared branch is delayed first, until its earliest gate meets the target.
  lassign [$top_root getLocation] x y
  set root_pin [get_full_name [get_pins [$top_root getName]/A]]
  set buffers 0
  while {[set earliest [tcl::mathfunc::min {*}[lmap gate $top_gates {gate_latency $gate}]]] < $target - $clock_balance_step \
      && $buffers < $clock_balance_limit} {
    insert_buffer -buffer_cell $clock_balance_buffer -load_pins [list $root_pin] -location [list [um $x] [um $y]] \
      -buffer_name clock_balance -net_name clock_balance
    estimate_parasitics -placement
    incr buffers
  }
  puts [format "Gate balance: branch of the top %d buffers, earliest gate %.1f ps against %.1f" $buffers $earliest $target]

  foreach gate $gates {
    lassign [$gate getLocation] x y
    set pins [list [get_full_name [get_pins [$gate getName]/CLK]]]
    if {[dict exists $tapped [$gate getName]]} {
      lappend pins {*}[dict get $tapped [$gate getName]]
    }
    set buffers 0
    while {[set latency [gate_latency $gate]] < $target - $clock_balance_step && $buffers < $clock_balance_limit} {
      insert_buffer -buffer_cell $clock_balance_buffer -load_pins $pins -location [list [um $x] [um $y]] \
        -buffer_name clock_balance -net_name clock_balance
      estimate_parasitics -placement
      incr buffers
    }
    puts [format "Gate balance: %s %d buffers, latency %.1f ps against %.1f" [$gate getName] $buffers $latency $target]
  }
  detailed_placement
  estimate_parasitics -placement
}
report_clock_skew
report_clock_latency

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement

write_stage_report cts
save_stage cts
