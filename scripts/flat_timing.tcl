# Port budgets count from the registers' mean clock arrival once the tree exists.
set ::clock_tree_built 1

# TRIAL INPUTS
# Before the top is routed, a trial takes its netlist and the placement estimates of its wires
# from a layout stage. With TRIAL_STAGE set, the session writes only these two files and stops.
if {[info exists ::env(TRIAL_STAGE)]} {
  source flow/common.tcl
  load_stage $::env(TRIAL_STAGE)
  estimate_parasitics -placement -spef_file $::env(TOP_SPEF)
  write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $::env(TOP_NETLIST)
  exit 0
}

set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set report_dir $::env(REPORT_DIR)
set trial [expr {[info exists ::env(TRIAL)] && $::env(TRIAL)}]
set extra_sdc [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : ""}]
set modes {func constraints/pyu_top_func.sdc shift constraints/pyu_top_shift.sdc}
set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
set phase_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}
set spread_limit 120.0
set failures 0
file mkdir $report_dir

proc result {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc give_up {name detail} {
  result $name 0 $detail
  exit 1
}

# INPUTS
foreach name {TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF SRAM_LIB} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    give_up inputs "$name names no file ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}])"
  }
}
foreach {mode sdc} $modes {
  if {![file isfile $sdc]} {
    give_up inputs "no constraints $sdc"
  }
}
if {$extra_sdc ne "" && ![file isfile $extra_sdc]} {
  give_up inputs "no constraints $extra_sdc"
}
if {$corner ni {SS FF}} {
  give_up inputs "corner $corner is neither SS nor FF"
}
# The top's SPEF of a trial holds the placement estimates of a layout stage. Such a run says so
# on its first and last lines and never passes as a whole.
if {$trial} {
  puts "TRIAL top wires are placement estimates ($::env(TOP_SPEF)), not extraction"
}

# LIBRARIES
# One corner a session, because a generated clock's latency mixes the corners when several are
# loaded. The cells come first, since the first library read sets the time unit (ps).
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty $::env(SRAM_LIB)

# NETLISTS
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)

# PARASITICS
# The kit's extraction rules hold a single corner, so the same SPEF serves SS and FF.
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach instance $::partitions {
    read_spef -path $instance $::env(PART_SPEF)
  }
}

# Drivers that have loads but no parasitics, or only part of them, would be timed without their
# wires. The report lists both kinds by name after its two counts.
proc check_parasitics {mode} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers} $text] || ![regexp {Found \d+ partially unannotated drivers} $text]} {
    give_up parasitics_$mode "report_parasitic_annotation printed no counts"
  }
  set bare {}
  foreach name [lrange [split $text "\n"] 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set driver [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    if {[llength $loads] > 0} {
      lappend bare $name
    }
  }
  result parasitics_$mode [expr {[llength $bare] == 0}] \
    "[llength $bare] drivers with loads lack all or part of their parasitics[expr {[llength $bare] ? ", first [lindex $bare 0]" : ""}]"
}

# SLACK
proc check_slack {mode side} {
  set check [dict get {max setup min hold} $side]
  set report $::report_dir/${mode}_${check}_$::corner.rpt
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format full_clock_expanded > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]} {
    give_up ${check}_$mode "no timed path in $report"
  }
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  result ${check}_$mode [expr {$worst >= 0}] \
    [format "%s WNS %+.1f ps TNS %.1f ps, %s to %s" $::corner $worst $total $start $end]
}

# CLOCK ARRIVALS
# The arrival at a pin is taken midway between its early and late arrival, which removes the
# derates. The registers include the SRAMs, whose clock pins are named to count them apart.
proc clock_arrivals {} {
  set ::sram_pins {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical * -filter "is_memory == 1"] -filter "is_register_clock == 1"] {
    lappend ::sram_pins [get_full_name $pin]
  }
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (\S+):(\S+)} $text] {
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        give_up arrivals "no arrival of $clock at [get_full_name $pin]: $text"
      }
      dict lappend arrivals $clock [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
    }
  }
  return $arrivals
}

proc spread {arrivals clock} {
  if {![dict exists $arrivals $clock]} {
    give_up spread_$clock "$clock reaches no register"
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  lassign [lindex $sorted 0] first first_pin
  lassign [lindex $sorted end] last last_pin
  set srams 0
  foreach sink $sorted {
    if {[lindex $sink 1] in $::sram_pins} {
      incr srams
    }
  }
  set detail [format "%s %.1f ps over %d clock pins (%d SRAM), %.1f ps at %s to %.1f ps at %s" $::corner \
    [expr {$last - $first}] [llength $sorted] $srams $first $first_pin $last $last_pin]
  return [list [expr {$last - $first}] $detail]
}

# Mean arrivals by region: each partition's flops and SRAMs apart, and the top's registers by
# the first level of their names. These are figures for the run records, not checks.
proc region_latencies {arrivals clock} {
  set groups {}
  foreach sink [dict get $arrivals $clock] {
    lassign $sink arrival pin
    if {[regexp {^(u_part[0-9]+)/} $pin -> partition]} {
      set group [expr {$pin in $::sram_pins ? "$partition SRAM" : "$partition flops"}]
    } else {
      regexp {^[^./]+} [string map {\\ ""} $pin] group
      set group "top $group"
    }
    dict lappend groups $group $arrival
  }
  foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    puts [format "%-4s %-22s %s %-24s mean %6.1f ps, %6.1f to %6.1f ps over %d clock pins" INFO latency_$clock \
      $::corner $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
}

# MODES
# The constraints of each mode are read on a newly linked design, which drops those of the mode
# before. The SDCs also leave global variables behind that clash between modes (outside is a
# scalar in one and an array in the other), so those are removed as well.
set globals {}
foreach {mode sdc} $modes {
  link_design -hier pyu_top
  read_parasitics
  set globals [info globals]
  read_sdc $sdc
  if {$extra_sdc ne ""} {
    read_sdc $extra_sdc
  }
  set_propagated_clock [all_clocks]
  foreach name [info globals] {
    if {$name ni $globals} {
      unset ::$name
    }
  }

  check_parasitics $mode
  check_slack $mode max
  check_slack $mode min

  set arrivals [clock_arrivals]
  if {$mode eq "func"} {
    lassign [spread $arrivals clk] width detail
    puts [format "%-4s %-22s %s" INFO spread_clk "$detail, no limit"]
    region_latencies $arrivals clk
  } else {
    foreach clock $phase_clocks {
      lassign [spread $arrivals $clock] width detail
      result spread_$clock [expr {$width <= $spread_limit}] "$detail, limit $spread_limit ps"
    }
  }
}

# SUMMARY
if {$failures > 0} {
  puts [format "FAIL flat timing at %s: %d items failed%s" $corner $failures [expr {$trial ? " (TRIAL)" : ""}]]
  exit 1
}
if {$trial} {
  puts "TRIAL flat timing at $corner: no item failed, but a trial is never signed off"
  exit 0
}
puts "PASS flat timing at $corner"
