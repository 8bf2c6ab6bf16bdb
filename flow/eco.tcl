source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::sdc_test_pins_free 1
set ::clock_tree_built 1
load_stage route
load_fast_corner
release_static_inputs
set block [layout_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# PLAIN REPAIR
# A net is routed again when its pins change or one of its cells moves, and only there. Cells
# that stood before are locked while the new ones are legalized.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
  }
  return [lsort $pins]
}

proc plain_repair {} {
  set block [layout_block]
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::eco_setup_margin
  repair_hold $::eco_hold_margin
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  connect_supplies

  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "ECO: $changed nets to route again"
  global_route -end_incremental -congestion_report_file $::layout_dir/congestion_eco.rpt
  detailed_route -output_drc $::layout_dir/eco_drc.rpt -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer $::max_routing_layer -droute_time_limit $::route_time_limit -verbose 1
  connect_supplies
}

# EXTRACTED TIMING
file delete $layout_dir/eco_drc.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/eco_before.spef
read_spef $layout_dir/eco_before.spef
read_constraints_again
puts [format "ECO: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF before repair" \
  [worst_slack -max -scene SS] [worst_slack -min -scene SS] [worst_slack -min -scene FF]]

# HOLD CELL TRIM
# Hold cells were placed before routing, on estimated wires that put the clocks later than the
# extraction does, and on some paths they now hold more delay than hold needs while setup is
# short. Such a cell is taken out where the hold slack through it, less its own delay, keeps the
# margin and a guard, or else given the next smaller hold cell while the hold slack keeps them.
# Slacks are read again after each change, and the candidates in up to three passes, because a
# cell taken out puts its loads on the net before it and slows the paths that share that net.
# The smallest cells go first. Hold cells in a chain share one hold slack, and a cell taken out
# saves its whole area where a smaller one saves a site. Taken largest first in run L05, the large
# cells were made smaller and used up the slack, and 100 fewer cells came out.
# In run R14's layout the AXI4 read inputs carried 42.5 ps of hold slack at FF behind 197 ps of
# hold delay at SS, with setup met by 0.6 ps.
proc hold_cell_delay {name} {
  set delay 0
  foreach edge {rise fall} {
    set in [get_property [get_pins $name/A] arrival_min_$edge]
    set out [get_property [get_pins $name/Y] arrival_min_$edge]
    set delay [expr {max($delay, $out - $in)}]
  }
  return $delay
}

proc smaller_hold_cell {master} {
  if {![regexp {^HB([2-4])(xp67_ASAP7_75t_.*)$} $master -> size rest]} {
    return ""
  }
  return "HB[expr {$size - 1}]$rest"
}

set removed 0
set smaller 0
set trim_pins {}
set trim_started 0
set trim_passes [expr {[info exists eco_trim_setup] ? 3 : 0}]
for {set pass 1} {$pass <= $trim_passes} {incr pass} {
  set trim_floor [expr {$eco_hold_margin + $eco_trim_guard}]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match hold* $name] && ([string match HB* $master] || [string match BUF* $master])} {
      set setup [get_property [get_pins $name/Y] slack_max]
      if {$setup < $eco_trim_setup} {
        lappend candidates [list [master_area [$inst getMaster]] $name]
      }
    }
  }
  if {!$trim_started && [llength $candidates] > 0} {
    global_route -start_incremental
    set trim_started 1
  }
  set changes [expr {$removed + $smaller}]
  foreach candidate [lsort -real -index 0 $candidates] {
    set name [lindex $candidate 1]
    set inst [$block findInst $name]
    if {[get_property [get_pins $name/Y] slack_max] >= $eco_trim_setup} {
      continue
    }
    set hold [get_property [get_pins $name/Y] slack_min]
    set output_net [[$inst findITerm Y] getNet]
    if {$hold - [hold_cell_delay $name] >= $trim_floor && [$output_net getBTerms] eq ""} {
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend trim_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
      }
      remove_buffers $name
      incr removed
      continue
    }
    set original [[$inst getMaster] getName]
    set master $original
    while {[set next [smaller_hold_cell $master]] ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $next]
      if {[get_property [get_pins $name/Y] slack_min] < $trim_floor} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        break
      }
      set master $next
    }
    if {$master ne $original} {
      lappend trim_pins [list $name A] [list $name Y]
      incr smaller
    }
  }
  puts [format "Hold cell trim, pass %d: %d cells under %.1f ps of setup slack, %d changed" \
    $pass [llength $candidates] $eco_trim_setup [expr {$removed + $smaller - $changes}]]
  if {$removed + $smaller == $changes} {
    break
  }
}
if {$trim_started} {
  set trim_nets [dict create]
  foreach pin $trim_pins {
    set inst [$block findInst [lindex $pin 0]]
    if {$inst ne "NULL"} {
      set net [[$inst findITerm [lindex $pin 1]] getNet]
      dict set trim_nets [$net getName] $net
    }
  }
  dict for {net_name net} $trim_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $layout_dir/congestion_trim.rpt
  if {[dict size $trim_nets] > 0} {
    detailed_route -output_drc $layout_dir/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit -verbose 1
    connect_supplies
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $layout_dir/eco_before.spef
    read_spef $layout_dir/eco_before.spef
    read_constraints_again
  }
}
if {$trim_passes > 0} {
  puts "Hold cell trim: $removed cells taken out, $smaller made smaller"
  puts [format "ECO: setup %.1f ps at SS, hold %.1f ps at FF after the hold cell trim" \
    [worst_slack -max -scene SS] [worst_slack -min -scene FF]]
}

# PORT REGISTER CLOCKS
# Sign-off holds every register at a port within 5% of the period of the mean clock arrival. The
# trunk's eastern taps come out later on extracted wires than on the estimates that balanced them,
# so a port register later than the mean by more than eco_port_skew takes its clock from the net
# ahead of its leaf buffer, about one buffer delay earlier. Arrivals are taken midway between
# early and late, as the mean is.
proc clock_latency {pin} {
  with_output_to_variable text {report_arrival -scene SS -digits 6 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

if {[info exists eco_port_skew]} {
  set clock_pins [dict create]
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
  }

  # Scan and test inputs are held in functional mode, so they make no register a port register.
  set held_inputs [concat scan_en $static_inputs]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend held_inputs [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $held_inputs && ![string match scan_in* $name]} {
      lappend inputs $port
    }
  }
  set late {}
  set mean [mean_clock_arrival clk SS]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $clock_pins $name/CLK] || [dict exists $late $name]} {
      continue
    }
    set latency [clock_latency [dict get $clock_pins $name/CLK]]
    if {$latency - $mean > $eco_port_skew} {
      dict set late $name $latency
    }
  }

  set early_nets [dict create]
  set moved 0
  dict for {name latency} $late {
    set iterm [[$block findInst $name] findITerm CLK]
    set leaf_net [$iterm getNet]
    set leaf [[$leaf_net getFirstOutput] getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
      puts [format "Port register clock: %s at %.1f ps against %.1f, behind %s, not moved" \
        $name $latency $mean [$leaf getName]]
      continue
    }
    if {$moved == 0} {
      global_route -start_incremental
    }
    set early_net [[$leaf findITerm A] getNet]
    $iterm disconnect
    $iterm connect $early_net
    dict set early_nets [$leaf_net getName] $leaf_net
    dict set early_nets [$early_net getName] $early_net
    incr moved
    puts [format "Port register clock: %s at %.1f ps against %.1f, moved ahead of %s" \
      $name $latency $mean [$leaf getName]]
  }
  if {$moved > 0} {
    dict for {net_name net} $early_nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental -congestion_report_file $layout_dir/congestion_clock.rpt
    detailed_route -output_drc $layout_dir/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit -verbose 1
    connect_supplies
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $layout_dir/eco_before.spef
    read_spef $layout_dir/eco_before.spef
    read_constraints_again
    puts [format "ECO: setup %.1f ps at SS, hold %.1f ps at FF after moving %d port register clocks" \
      [worst_slack -max -scene SS] [worst_slack -min -scene FF] $moved]
  }
}

# BUS OUTPUT MARGIN
# Port budgets count from the register nearest the mean clock arrival. At the top that is one of
# the east bus stage's flops, and the bus outputs, launched from the same branch, get up to 81 ps
# of reconvergence credit against it. Flat timing takes its reference in a partition and gives
# them 28 ps, so run L02 met bus_out[407] by 43.7 ps at the top and missed it by 18.1 ps flat.
# The repair therefore sees the bus outputs with the difference added to their budget.
# The AXI4 inputs meet the opposite case: flat timing takes a later mean arrival than the
# partitions' timing views give (458.99 ps against 446.22 ps in run R20), so ARREADY, which
# passes the reset gate and the AR register's next-state logic, met by 11.8 ps here and missed
# by 1.0 ps flat. The repair sees the AXI4 inputs with that difference and a guard added.
if {[info exists eco_bus_output_margin]} {
  set ::sdc_bus_output_margin $eco_bus_output_margin
  read_constraints_again
  puts [format "ECO: setup %.1f ps at SS with %.1f ps more on the bus outputs" \
    [worst_slack -max -scene SS] $eco_bus_output_margin]
}
if {[info exists eco_axi_input_margin]} {
  set ::sdc_axi_input_margin $eco_axi_input_margin
  read_constraints_again
  puts [format "ECO: setup %.1f ps at SS with %.1f ps more on the AXI4 inputs" \
    [worst_slack -max -scene SS] $eco_axi_input_margin]
}

# REPAIR
# The router's own repair of routed timing is named by ECO_HOOK where the tools have one. It
# repairs on extracted parasitics, routes and extracts again after each round, and undoes a
# round that lost. Without it, one round of OpenROAD's repair runs on the extracted wires.
if {[info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} {
  source $::env(ECO_HOOK)
} else {
  plain_repair
}

# EXTRACTED TIMING AFTER
unset -nocomplain ::sdc_bus_output_margin ::sdc_axi_input_margin
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/eco_after.spef
read_spef $layout_dir/eco_after.spef
read_constraints_again
write_stage_report eco
save_stage eco

# ROUTER CHECK
# The report is written by the ECO's last detailed route. A repair that changed nothing routed
# nothing, and the route stage's report still holds.
set report $layout_dir/eco_drc.rpt
if {![file exists $report]} {
  puts "The ECO routed nothing, so the route stage's report is read"
  set report $layout_dir/route_drc.rpt
}
set file [open $report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "Router violations after the ECO: $violations"
if {$violations > 0} {
  error "$violations router violations are left, see $report"
}
