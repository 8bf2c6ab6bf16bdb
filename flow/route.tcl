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
