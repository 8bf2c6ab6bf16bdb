set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set flow_dir [file dirname [file normalize [info script]]]

set_thread_count $::env(THREADS)
source $flow_dir/settings/$level.tcl

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

foreach vt $cell_vts {
  set tag ${vt}VT
  foreach file [list AO_${tag}_${corner}_nldm_211120.lib.gz INVBUF_${tag}_${corner}_nldm_220122.lib.gz \
                     OA_${tag}_${corner}_nldm_211120.lib.gz SIMPLE_${tag}_${corner}_nldm_211120.lib.gz \
                     SEQ_${tag}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach lib [dict get $macro_libs $corner] {
  read_liberty $lib
}

# WIRE ESTIMATES
# M2 to M7 take the values fitted by make rc-fit on run R18's routed levels, each net's global-route
# lengths against its extracted totals (run K01). The platform's values, a fit over other designs,
# gave clock nets 24% more capacitance than extraction at the top and signals 11%, and put the
# top's registers 92 ps later than routed. Global-route estimates price every net by its layers,
# whatever set_wire_rc -clock or the tree's double spacing says, so clock and signal nets share
# one value a layer. The fit weighs the clock nets as much as all signal nets together: the top's
# clock nets then read 9% over extraction and its signals 4% under, the partition's 4% over and
# 10% under. Placement estimates take each kind's own fit. Vias keep the platform's values.
# The platform gives M8 and M9 no resistance, which stops any drop analysis of the top's mesh, so
# they take the extraction rules' figures.
proc set_wire_estimates {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M2 -resistance 3.03e-2 -capacitance 1.87e-1
  set_layer_rc -layer M3 -resistance 2.82e-2 -capacitance 1.43e-1
  set_layer_rc -layer M4 -resistance 2.18e-2 -capacitance 1.75e-1
  set_layer_rc -layer M5 -resistance 2.04e-2 -capacitance 1.45e-1
  set_layer_rc -layer M6 -resistance 1.14e-2 -capacitance 1.25e-1
  set_layer_rc -layer M7 -resistance 1.33e-2 -capacitance 1.54e-1
  set_wire_rc -signal -resistance 2.09e-2 -capacitance 1.59e-1
  set_wire_rc -clock -resistance 2.18e-2 -capacitance 1.42e-1
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# DATABASES
proc load_stage {name} {
  read_db $::layout_dir/$name.odb
  read_sdc $::env(SDC)
  set_wire_estimates
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

# Cells added after the grid, such as scan output buffers and repair buffers, need their
# supply pins joined to the nets again.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc layout_block {} {
  return [ord::get_db_block]
}

proc um {value} {
  return [expr {$value / double([[layout_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[layout_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# M5 STRAP COLUMNS
# Each M5 pair is given by its left edge, its strap width and whether it is a regular pair or
# one of the wider pairs that stand midway between them under the spine corridor.
proc m5_columns {core_low core_high offset} {
  set columns {}
  set regular [expr {2 * $::m5_width + $::m5_spacing}]
  set wide [expr {2 * $::corridor_m5_width + $::m5_spacing}]
  for {set x [expr {$core_low + $offset}]} {$x + $regular < $core_high} {set x [expr {$x + $::m5_pitch}]} {
    lappend columns [list $x $::m5_width regular]
    set left [expr {$x + ($regular + $::m5_pitch - $wide) / 2}]
    if {$left + $wide < $core_high} {
      lappend columns [list $left $::corridor_m5_width corridor]
    }
  }
  return $columns
}

# SCAN CELLS
# A flop's clock is traced back through buffers, inverters and clock gates to its root, which
# is a port or the output of an excluded generator.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gates {}
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $gates]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list "" $gates]
    }
    set source [$driver getInst]
    set cell [[$source getMaster] getName]
    if {[string match ICG* $cell]} {
      lappend gates [$source getName]
      set input [$source findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set input [$source findITerm A]
    } else {
      return [list [$source getName] $gates]
    }
    set net [$input getNet]
  }
  return [list "" $gates]
}

proc shift_phase {inst} {
  lassign [clock_root $inst] root gates
  foreach gate $gates {
    foreach {pattern phase} $::scan_phase_gates {
      if {[string match $pattern $gate]} {
        return $phase
      }
    }
  }
  return $::scan_default_phase
}

proc scan_excluded {inst} {
  set name [$inst getName]
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  lassign [clock_root $inst] root gates
  return [expr {$root ne $::scan_clock}]
}

proc scan_candidates {} {
  set flops {}
  foreach inst [[layout_block] getInsts] {
    if {[regexp {^DFFHQNx[0-9]_} [[$inst getMaster] getName]] && ![scan_excluded $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_twin {master} {
  regsub {^DFFHQN} [$master getName] SDFH name
  return [[ord::get_db] findMaster $name]
}
