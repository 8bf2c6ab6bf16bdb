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

# PARTITION CLOCK SKEW
# A partition's core link inputs pass only the top's port buffer, so no repair reaches them. Where
# they miss setup on the extracted wires, the partition's clock pin gets one more buffer, as long as
# that raises the least of its input setup, output setup and input hold slack, each taken
# one buffer's delay (twice the balance step) the other way.
proc least_slack {delay scene args} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

if {[info exists partition_master]} {
  set step [expr {2 * $partition_clock_step}]
  set skewed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    set name [$inst getName]
    set data_pins {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne $partition_clock_pin} {
        lappend data_pins $pin
      }
    }
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set setup_in [least_slack max SS -from [all_inputs] -to $data_pins]
    set setup_out [least_slack max SS -through $outputs]
    set hold_in [least_slack min FF -from [all_inputs] -to $data_pins]
    set before [expr {min($setup_in, $setup_out, $hold_in)}]
    set after [expr {min($setup_in + $step, $setup_out - $step, $hold_in - $step)}]
    puts [format "Partition skew: %s inputs %.1f ps, outputs %.1f ps, input hold %.1f ps" $name $setup_in $setup_out $hold_in]
    if {$setup_in < $eco_setup_margin && $after > $before} {
      lappend skewed $inst
    }
  }
  if {[llength $skewed] > 0} {
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    global_route -start_incremental
    foreach inst $skewed {
      set pin [get_pins [$inst getName]/$partition_clock_pin]
      set net [[$inst findITerm $partition_clock_pin] getNet]
      lassign [[$inst findITerm $partition_clock_pin] getAvgXY] found x y
      insert_buffer -buffer_cell $partition_clock_buffer -load_pins [list [get_full_name $pin]] \
        -location [list [um $x] [um $y]] -buffer_name partition_skew -net_name partition_skew
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "Partition skew: one buffer at [$inst getName]/$partition_clock_pin"
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    connect_supplies
    global_route -end_incremental -congestion_report_file $layout_dir/congestion_skew.rpt
    detailed_route -output_drc $layout_dir/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit -verbose 1
    connect_supplies
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $layout_dir/eco_before.spef
    read_spef $layout_dir/eco_before.spef
    read_constraints_again
    puts [format "ECO: setup %.1f ps at SS, hold %.1f ps at FF after the partition skew" \
      [worst_slack -max -scene SS] [worst_slack -min -scene FF]]
  }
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
