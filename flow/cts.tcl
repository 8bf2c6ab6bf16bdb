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
# The clock runs from its port along the middle of the spine channel as a chain of large buffers
# a trunk stage apart, on wide and spaced wires. Every phase gate takes the trunk segment nearest
# to it, and the port's other loads take one buffer of their own. The tree builder then works
# only below these taps, so the trunk stays as placed.
set tap_nets {}
set taps {}
if {[info exists clock_trunk_buffer]} {
  set port [$block findBTerm $clock_port]
  set port_net [$port getNet]
  set port_box [$port getBBox]
  set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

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

  set gates {}
  set others {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend others $iterm
    }
  }
  set east [tcl::mathfunc::max {*}[lmap gate $gates {um [lindex [$gate getLocation] 0]}]]
  set first_x [expr {$port_x + $clock_trunk_entry}]
  set stages [expr {max(1, int(ceil(($east - $first_x) / $clock_trunk_stage)))}]
  set pitch [expr {($east - $first_x) / $stages}]

  create_ndr -name clock_trunk -spacing $clock_trunk_spacing
  assign_ndr -ndr clock_trunk -net [$port_net getName]
  set master [[ord::get_db] findMaster $clock_trunk_buffer]
  set source $port_net
  set segments {}
  set stations {}
  for {set index 0} {$index <= $stages} {incr index} {
    set x [expr {$first_x + $index * $pitch}]
    set buffer [odb::dbInst_create $block $master clock_trunk_buffer_$index]
    $buffer setLocation [dbu $x] [dbu $trunk_y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set source [odb::dbNet_create $block clock_trunk_$index]
    $source setSigType CLOCK
    [$buffer findITerm Y] connect $source
    assign_ndr -ndr clock_trunk -net clock_trunk_$index
    lappend segments $source
    lappend stations $x
  }

  proc nearest_segment {x} {
    set nearest 0
    for {set index 1} {$index < [llength $::stations]} {incr index} {
      if {abs($x - [lindex $::stations $index]) < abs($x - [lindex $::stations $nearest])} {
        set nearest $index
      }
    }
    return [lindex $::segments $nearest]
  }

  # The gates are sized up, because each drives its whole tree from one trunk segment. A gate
  # that clocks only partitions gets no tree. It stands on the trunk midway between their clock
  # pins and drives them directly.
  set gate_master [[ord::get_db] findMaster $clock_gate_cell]
  foreach gate $gates {
    $gate swapMaster $gate_master
    set gated [[$gate findITerm GCLK] getNet]
    set registers 0
    set block_xs {}
    foreach load [$gated getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[[[$load getInst] getMaster] isBlock]} {
        lappend block_xs [um [lindex [$load getAvgXY] 1]]
      } else {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend tap_nets [$gated getName]
    } else {
      set x [expr {[tcl::mathop::+ {*}$block_xs] / [llength $block_xs]}]
      $gate setLocation [dbu $x] [dbu $trunk_y]
      assign_ndr -ndr clock_trunk -net [$gated getName]
    }
    set pin [$gate findITerm CLK]
    $pin disconnect
    $pin connect [nearest_segment [um [lindex [$gate getLocation] 0]]]
    lappend taps $gate
  }

  if {[llength $others] > 0} {
    set xs [lmap iterm $others {um [lindex [$iterm getAvgXY] 1]}]
    set ys [lmap iterm $others {um [lindex [$iterm getAvgXY] 2]}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set buffer [odb::dbInst_create $block $master clock_ungated_buffer]
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [nearest_segment $x]
    set net [odb::dbNet_create $block clock_ungated]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $net
    }
    lappend taps $buffer
    lappend tap_nets clock_ungated
  }
  # With a list of nets the builder builds nothing else, so the other clocks' ports are listed too.
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne $port_net} {
        lappend tap_nets [[$bterm getNet] getName]
      }
    }
  }

  puts [format "Clock trunk: %d buffers at y = %.1f um from x = %.1f um, %.1f um apart, %d gates and %d other loads" \
    [llength $stations] $trunk_y $first_x $pitch [llength $gates] [llength $others]]
  connect_supplies
  detailed_placement
  estimate_parasitics -placement
  lappend clock_tree_options -clk_nets $tap_nets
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

# TAP BALANCE
# Below the trunk each tap's tree is built alone. Each tap whose registers are clocked before
# the latest tap's gets delay cells at its clock input until its mean latency meets the latest
# within a step. A partition's latency is that of its clock pin plus the clock tree path of the
# view that the layout reads, which is its flops' mean latency.
proc pin_latency {pin} {
  with_output_to_variable text [list report_arrival -scene SS -digits 6 $pin]
  set head "(${::clock_port} ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc view_tree_path {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set at [string first "timing_type : max_clock_tree_path;" $text]
  if {$at < 0 || ![regexp -start $at {values\("([-0-9.eE]+)} $text -> value]} {
    error "no max_clock_tree_path in $file"
  }
  return $value
}

proc tap_leaves {net} {
  set leaves {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend leaves $iterm
      }
    }
  }
  return $leaves
}

proc tap_latency {tap} {
  set output [expr {[string match ICG* [[$tap getMaster] getName]] ? "GCLK" : "Y"}]
  set leaves [tap_leaves [[$tap findITerm $output] getNet]]
  set step [expr {max(1, [llength $leaves] / $::clock_balance_samples)}]
  set latencies {}
  for {set index 0} {$index < [llength $leaves]} {incr index $step} {
    set iterm [lindex $leaves $index]
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set latency [pin_latency $pin]
    if {[[$inst getMaster] isBlock]} {
      set latency [expr {$latency + $::partition_tree_path}]
    }
    lappend latencies $latency
  }
  if {[llength $latencies] == 0} {
    error "no registers below [$tap getName]"
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

if {[llength $taps] > 0} {
  set partition_tree_path [view_tree_path [lindex [dict get $macro_libs SS] 0]]
  set latencies [lmap tap $taps {tap_latency $tap}]
  set target [tcl::mathfunc::max {*}$latencies]
  foreach tap $taps latency $latencies {
    lassign [$tap getLocation] x y
    set input [expr {[string match ICG* [[$tap getMaster] getName]] ? "CLK" : "A"}]
    set pin [get_full_name [get_pins [$tap getName]/$input]]
    set cells {}
    set start $latency
    while {$latency < $target - $clock_balance_step && [llength $cells] < $clock_balance_limit} {
      set cell [lindex $clock_balance_cells end-1]
      foreach {name least} $clock_balance_cells {
        if {$target - $latency > $least} {
          set cell $name
          break
        }
      }
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list [um $x] [um $y]] \
        -buffer_name clock_balance -net_name clock_balance
      estimate_parasitics -placement
      lappend cells $cell
      set latency [tap_latency $tap]
    }
    puts [format "Tap balance: %-32s %6.1f ps, %2d cells, %6.1f ps against %6.1f" [$tap getName] $start \
      [llength $cells] $latency $target]
  }
  detailed_placement
  estimate_parasitics -placement
}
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
