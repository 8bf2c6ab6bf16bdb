source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::sdc_test_pins_free 1
set ::clock_tree_built 1
load_stage cts
load_fast_corner
release_static_inputs
set block [layout_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# GLOBAL ROUTE
foreach {layers share} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $layout_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "Global route: setup %.1f ps at SS, hold %.1f ps at FF before repair" \
  [worst_slack -max -scene SS] [worst_slack -min -scene FF]]

# PARTITION CLOCK BALANCE
# The tree builder balances each partition by the insertion delay of its view, but on global
# routes the top's register branches came out slower than its estimate while the partitions'
# short branches did not, so the partitions' registers were clocked ahead of the top's. Each
# partition's clock pin is delayed until its arrival plus that insertion delay meets the mean
# arrival of the top's registers, which the port budgets also count from.
if {[info exists partition_master]} {
  set insertion [partition_insertion]
  set reference [[lindex [at_mean_arrival clk] 3] instance]
  set reference_pin [get_pins -of_objects $reference -filter "lib_pin_name == D"]
  set target [expr {[capture_latency $reference_pin] - $insertion}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    set pin [get_pins [$inst getName]/$partition_clock_pin]
    set data_pin [get_pins [$inst getName]/$partition_data_pin]
    lassign [[$inst findITerm $partition_clock_pin] getAvgXY] found x y
    set buffers 0
    while {[capture_latency $data_pin] < $target - $partition_clock_step && $buffers < 12} {
      insert_buffer -buffer_cell $partition_clock_buffer -load_pins [list [get_full_name $pin]] \
        -location [list [um $x] [um $y]] -buffer_name partition_clock -net_name partition_clock
      estimate_parasitics -global_routing
      incr buffers
    }
    puts [format "Partition clock: %s %d buffers, latency %.1f ps against %.1f (insertion %.1f)" [$inst getName] \
      $buffers [capture_latency $data_pin] $target $insertion]
  }
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# TIMING REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement

# A repair that overfills the routing is saved before the stage stops, so that it can be read.
if {[catch {global_route -end_incremental -congestion_report_file $layout_dir/congestion_repair.rpt} message]} {
  save_stage global_route
  error "global route after repair: $message"
}
connect_supplies
estimate_parasitics -global_routing
write_stage_report global_route
save_stage global_route

# Detailed routing is started only close to closure, because it takes most of the stage and
# repairs after it move few cells.
set setup_worst [worst_slack -max -scene SS]
set hold_worst [worst_slack -min -scene FF]
if {$setup_worst < -$route_slack_limit || $hold_worst < -$route_slack_limit} {
  error [format "setup %.1f ps at SS and hold %.1f ps at FF after global route, beyond %.1f ps" \
    $setup_worst $hold_worst $route_slack_limit]
}

# DETAILED ROUTE
detailed_route -output_drc $layout_dir/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit -verbose 1
connect_supplies

write_stage_report route
save_stage route

# ROUTER CHECK
set file [open $layout_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "Router violations: $violations"

# Markers that the router left are mended by the tools' hook where they have one, which
# reports the count that remains.
if {$violations > 0 && [info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
  set violations $::route_violations
  puts "Router violations after mending: $violations"
  save_stage route
}
if {$violations > 0} {
  error "$violations router violations are left, see route_drc.rpt"
}
