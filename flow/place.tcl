source [file join [file dirname [info script]] common.tcl]

load_stage scan_stitch
set block [layout_block]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# PORT BUFFERS
buffer_ports -buffer_cell $port_buffer

# buffer_ports passes over inputs under case analysis, so scan_en met its first gates straight from
# the pin in run R10. Every input other than a clock gets its buffer here.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $port_buffer} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name input_$name -net_name input_$name
  puts "Port buffer: [$bterm getName]"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement

# TIMING REPAIR
# Long spine nets leave electrical repair with buffers sized for slew, not delay, so setup is
# repaired here once with the clocks still ideal.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement

# REPORTS
set file [open $layout_dir/place.rpt w]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cells
  }
}
puts $file [format "cells %d\ncell_area_um2 %.1f" $cells $cell_area]
puts $file [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
close $file

report_checks -path_delay max -group_path_count 20 -format end > $layout_dir/place_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $layout_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $layout_dir/place_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage place
