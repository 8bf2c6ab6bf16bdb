set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT)
source flow/settings/$level.tcl

set failures 0
proc result {name ok detail} {
  puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# DATABASE
if {[file extension $layout] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $cell_vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  set status [catch {read_def $layout} message]
} else {
  set status [catch {read_db $layout} message]
}
if {$status || [ord::get_db_block] eq "NULL"} {
  result database 0 "$layout cannot be read ($message)"
  exit 1
}

# CELLS
# Macros, fill and taps are left out, as in the flow's stage report. At the top the partitions
# are macros, so only the top's own cells count there.
# Hold repair names each buffer that it inserts holdN, and the name stays when the buffer is
# resized later.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set area 0.0
set slvt 0
set holds 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || $name in $fill_cells || [string match TAPCELL* $name]} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr holds
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
if {$cells == 0} {
  result database 0 "$layout holds no standard cells"
  exit 1
}

# LIMITS
set slvt_limit 35.0
set hold_limit 7.0

set share [expr {100.0 * $slvt / $cells}]
result slvt_share [expr {$share <= $slvt_limit}] \
  [format "%.2f%% of cells (%d SLVT of %d), at most %.0f%%" $share $slvt $cells $slvt_limit]

set share [expr {100.0 * $hold_area / $area}]
result hold_buffer_area [expr {$share < $hold_limit}] \
  [format "%.2f%% of cell area (%.1f um2 in %d hold buffers, of %.1f um2), under %.0f%%" \
    $share $hold_area $holds $area $hold_limit]

# HOLD BUFFERS BY CLASS
# Each hold buffer is traced through buffers to the pins that it serves and back to the pin that
# drives it, and counted under the interface or unit at both ends.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc is_buffer {inst} {
  return [string match {BUF*} [[$inst getMaster] getName]]
}
proc pin_class {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return "[[$inst getMaster] getName] [expr {[$iterm isOutputSignal] ? "output" : "input"}]"
  }
  if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$inst getMaster] isSequential]} {
    return "register [lindex [split [string map {\\ {}} [$inst getName]] {.[}] 0]"
  }
  return logic
}
proc port_class {bterm} {
  regsub {(_[a-z]+)?(\[[0-9]+\])?$} [$bterm getName] {} name
  regsub {^core[0-9]_.*} $name core name
  regsub {^m_axi_.*} $name m_axi name
  regsub {^apb_.*} $name apb name
  return "port $name"
}
set classes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set loads {}
  set nets [list [output_net $inst]]
  while {[llength $nets] > 0 && [llength $loads] < 50} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend loads [port_class $bterm]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {[is_buffer [$iterm getInst]]} {
          lappend nets [output_net [$iterm getInst]]
        } else {
          lappend loads [pin_class $iterm]
        }
      }
    }
  }
  set source unknown
  set net [input_net $inst]
  for {set step 0} {$step < 200 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      set source [port_class [lindex [$net getBTerms] 0]]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    if {![is_buffer [$driver getInst]]} {
      set source [pin_class $driver]
      break
    }
    set net [input_net [$driver getInst]]
  }
  set key "$source to [join [lsort -unique $loads] {, }]"
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  dict update classes $key entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count sum
    set entry [list [incr count] [expr {$sum + $cell_area}]]
  }
}
foreach {key entry} [lsort -stride 2 -index {1 0} -integer -decreasing $classes] {
  puts [format "INFO hold buffers %5d %7.1f um2 %s" {*}$entry $key]
}

puts "$failures checks failed"
exit [expr {$failures > 0}]
