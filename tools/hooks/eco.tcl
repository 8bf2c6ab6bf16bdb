# Repair of the routed database on extracted wires, with routing and extraction after each
# round. A round that loses is undone. Hold is repaired at every loaded corner.
repair_routed_timing -rounds 3 -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
  -route_args [list -output_drc $::layout_dir/eco_drc.rpt -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer $::max_routing_layer -droute_time_limit $::route_time_limit]
