# FAST CORNER
# The stage scripts read the slow corner's libraries. Each gets its fast twin here, and the two
# scenes let repair see setup at SS and hold at FF together. The SRAM's typical view serves both.
proc load_fast_corner {} {
  set slow {}
  set fast {}
  foreach lib [get_libs *] {
    set file [$lib filename]
    set twin [string map {_SS_ _FF_} $file]
    foreach slow_view [dict get $::macro_libs SS] fast_view [dict get $::macro_libs FF] {
      if {$file eq $slow_view} {
        set twin $fast_view
      }
    }
    if {$twin ne $file} {
      read_liberty $twin
    }
    lappend slow $file
    lappend fast $twin
  }
  define_scene SS -liberty $slow
  define_scene FF -liberty $fast
  set_wire_estimates
}

# TOOL SETTINGS
# Settings that only the router's own commands can make are kept with the tools and named by
# LAYOUT_HOOKS. They are stored in the database, so the clock tree stage applies them once.
proc apply_layout_hooks {} {
  if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
  }
}

# HOLD REPAIR
# Where a level pads only the ends that miss the margin (hold_missed_only), the tools name
# their form of that repair in HOLD_HOOK. The delay cells are free for the repair alone.
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  if {$::hold_missed_only && [info exists ::env(HOLD_HOOK)] && $::env(HOLD_HOOK) ne ""} {
    set ::hold_repair_margin $margin
    source $::env(HOLD_HOOK)
  } else {
    repair_timing -hold -hold_margin $margin
  }
  set_dont_use $::hold_cells
}

# STATIC INPUTS
# The layout leaves test_mode free so that clocks pass the phase gates, but it is held by case
# analysis in both modes that sign-off times. Its own paths are therefore not repaired here.
proc release_static_inputs {} {
  foreach port $::static_inputs {
    set_false_path -from [get_ports $port]
  }
}

# PORT REFERENCES
# The SDC takes each port's reference at the register nearest the mean clock arrival, on the
# parasitics present when it is read. The stages on extracted wires read it again after each
# extraction, so that repairs count the port budgets from the register that the sign-off takes
# on the same wires. In run P04 the reference of the wire estimates made the ECO read the AXI4
# and scan inputs 18 to 20 ps better than the sign-off did.
proc read_constraints_again {} {
  read_sdc $::env(SDC)
  release_static_inputs
}

# STAGE REPORT
proc write_stage_report {name} {
  set block [layout_block]
  set cells 0
  set area 0.0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $::fill_cells || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [master_area $master]}]
  }
  set file [open $::layout_dir/$name.rpt w]
  puts $file [format "cells %d\ncell_area_um2 %.1f" $cells $area]
  foreach scene {SS FF} {
    foreach side {max min} check {setup hold} {
      puts $file [format "%s_wns_ps_%s %.1f\n%s_tns_ps_%s %.1f" $check $scene [worst_slack -$side -scene $scene] \
        $check $scene [total_negative_slack -$side -scene $scene]]
    }
  }
  close $file
  report_checks -path_delay max -group_path_count 20 -format end > $::layout_dir/${name}_setup_ends.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::layout_dir/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -scenes FF > $::layout_dir/${name}_hold.rpt
  set clock_report $::layout_dir/${name}_clock.rpt
  file delete $clock_report
  foreach scene {SS FF} {
    report_clock_skew -scenes $scene >> $clock_report
    report_clock_skew -hold -scenes $scene >> $clock_report
    report_clock_latency -scenes $scene >> $clock_report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::layout_dir/${name}_electrical.rpt
  puts [format "Stage %s: %d cells, %.1f um2, setup %.1f ps at SS, hold %.1f ps at FF" $name $cells $area \
    [worst_slack -max -scene SS] [worst_slack -min -scene FF]]
}

