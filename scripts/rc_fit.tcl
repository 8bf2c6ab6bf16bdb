# WIRE ESTIMATE FIT
# One step of the fit of the flow's wire estimates against extraction, named by RC_FIT_STEP, with
# its outputs in RC_FIT_DIR. scripts/rc_fit.py reads them and fits.
#   extracted  the routed database (finish.odb, else route.odb) with the level's final.spef: the
#              clock nets, each register clock pin's arrival and the worst slacks
#   estimate   global_route.odb with the flow's estimates, or with the values in RC_FIT_VALUES
#              sourced after them, named RC_FIT_NAME: its estimates as SPEF, arrivals and slacks
#   units      global_route.odb with one routing or via layer at a time set to 1 and all others
#              to 0, so that each estimate's SPEF gives every net's length on that layer (um, as
#              capacitance in fF) and its via count (as resistance in ohm)
source flow/common.tcl
source flow/backend.tcl

set step $::env(RC_FIT_STEP)
set out_dir $::env(RC_FIT_DIR)
file mkdir $out_dir
set ::sdc_test_pins_free 1
set ::clock_tree_built 1
set routing_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set via_layers {V1 V2 V3 V4 V5 V6 V7 V8}

proc write_arrivals {file_name} {
  set sinks [::clock_arrival::sinks clk]
  set file [open $file_name w]
  dict for {pin time} [dict get $sinks SS] {
    puts $file [format "%s %.3f %.3f" [get_full_name $pin] $time [dict get $sinks FF $pin]]
  }
  close $file
  puts [format "%s: %d register clock pins, mean arrival %.1f ps at SS and %.1f ps at FF" \
    $::step [dict size [dict get $sinks SS]] [::clock_arrival::mean [dict get $sinks SS]] \
    [::clock_arrival::mean [dict get $sinks FF]]]
}

proc write_slacks {file_name} {
  set file [open $file_name w]
  foreach scene {SS FF} {
    puts $file [format "setup_%s %.1f" $scene [worst_slack -max -scene $scene]]
    puts $file [format "hold_%s %.1f" $scene [worst_slack -min -scene $scene]]
  }
  close $file
}

if {$step eq "extracted"} {
  set routed $layout_dir/finish.odb
  if {![file exists $routed]} {
    set routed $layout_dir/route.odb
  }
  read_db $routed
  read_sdc $::env(SDC)
  load_fast_corner
  release_static_inputs
  read_spef $layout_dir/final.spef
  read_constraints_again
  # Clock nets are the routed database's, typed by the tree builder, with their rule if any.
  set file [open $out_dir/clock_nets.txt w]
  foreach net [[layout_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set rule [$net getNonDefaultRule]
      puts $file "[$net getName] [expr {$rule eq "NULL" ? "-" : [$rule getName]}]"
    }
  }
  close $file
  write_arrivals $out_dir/arrivals_extracted.txt
  write_slacks $out_dir/slacks_extracted.txt
  puts "Extracted: [file tail $routed] with final.spef"
} elseif {$step eq "estimate"} {
  set name [expr {[info exists ::env(RC_FIT_NAME)] ? $::env(RC_FIT_NAME) : "flow"}]
  load_stage global_route
  load_fast_corner
  release_static_inputs
  if {[info exists ::env(RC_FIT_VALUES)] && $::env(RC_FIT_VALUES) ne ""} {
    source $::env(RC_FIT_VALUES)
  }
  estimate_parasitics -global_routing -spef_file $out_dir/estimate_$name.spef
  # The SDC is read again on the estimates, as the finish stage reads it on extraction, so
  # that both sides take their port references from their own wires.
  read_constraints_again
  set ::step "estimate $name"
  write_arrivals $out_dir/arrivals_$name.txt
  write_slacks $out_dir/slacks_$name.txt
} elseif {$step eq "units"} {
  load_stage global_route
  proc zero_all {} {
    foreach layer $::routing_layers {
      set_layer_rc -layer $layer -resistance 0 -capacitance 0
    }
    foreach via $::via_layers {
      set_layer_rc -via $via -resistance 0
    }
  }
  foreach layer [lrange $routing_layers 1 end-2] {
    zero_all
    set_layer_rc -layer $layer -resistance 1 -capacitance 1
    estimate_parasitics -global_routing -spef_file $out_dir/unit_$layer.spef
  }
  foreach via [lrange $via_layers 0 end-1] {
    zero_all
    set_layer_rc -via $via -resistance 1
    estimate_parasitics -global_routing -spef_file $out_dir/unit_$via.spef
  }
  puts "Units: [expr {[llength $routing_layers] - 3}] routing layers, [expr {[llength $via_layers] - 1}] via layers"
} else {
  error "RC_FIT_STEP is $step, not extracted, estimate or units"
}
