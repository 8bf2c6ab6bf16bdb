set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings/$level.tcl"}]
set limits [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "signoff/$level.limits.toml"}]
source $settings

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {name ok detail} {
  puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / $::scale}]
}

proc box {shape} {
  return [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# Signal wires are read from the DEF's NETS section as segments between the points of each
# routed path, since the database gives no shapes of a net's wire to a script.
proc wire_segments {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "\nNETS " $text]
  set segments {}
  if {$start < 0} {
    return $segments
  }
  set text [string range $text $start [string first "\nEND NETS" $text $start]]
  foreach {match layer points} [regexp -all -inline {(?:ROUTED|NEW)\s+(\w+)((?:\s+\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\))+)} $text] {
    set last {}
    foreach {point x y} [regexp -all -inline {\(\s*([-\d*]+)\s+([-\d*]+)} $points] {
      if {$x eq "*"} { set x [lindex $last 0] }
      if {$y eq "*"} { set y [lindex $last 1] }
      if {[llength $last] == 2} {
        lassign $last x0 y0
        lappend segments [list $layer [um [expr {min($x0, $x)}]] [um [expr {min($y0, $y)}]] \
          [um [expr {max($x0, $x)}]] [um [expr {max($y0, $y)}]]]
      }
      set last [list $x $y]
    }
  }
  return $segments
}
set segments [wire_segments $::env(DEF)]

# LIMITS
# The routing limits are read from the specification's table, not from the flow's settings.
set limit_layer ""
set limit_supply ""
set section ""
set file [open $limits]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} {
    continue
  }
  if {$section eq "routing"} {
    regexp {^\s*top_layer\s*=\s*"(\w+)"} $line -> limit_layer
    regexp {^\s*top_supply_layer\s*=\s*"(\w+)"} $line -> limit_supply
  }
}
close $file
if {$limit_layer eq "" || $limit_supply eq ""} {
  result routing_limits 0 "no top_layer and top_supply_layer under \[routing\] in $limits"
  exit 1
}

# CELLS AND MACROS
set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]
set macros {}
set cells {}
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
result placed [expr {$unplaced == 0}] "$unplaced of [llength [$block getInsts]] instances unplaced"

# UTILIZATION
# The outline sets 62% for the synthesized cells with their scan twins and the taps. Placement
# and its repairs then add buffers and larger cells, about 4% of the cell area or 2 to 3 points
# on this design, and snapping the outline to the track grid moves the figure by under half a
# point, so 61% to 65% is accepted.
if {$level eq "pyu_part"} {
  set macro_area 0.0
  foreach inst $macros {
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
  lassign $core x0 y0 x1 y1
  set utilization [expr {100 * $cell_area / (($x1 - $x0) * ($y1 - $y0) - $macro_area)}]
  result utilization [expr {$utilization >= 61.0 && $utilization <= 65.0}] \
    [format "%.2f%% of the core less the SRAMs, 62%% aimed, 61%% to 65%% accepted" $utilization]
}

# CHANNELS
if {$level eq "pyu_top"} {
  set rows [dict create]
  foreach inst $macros {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    dict lappend rows [format %.3f $y0] [list $x0 $x1]
  }
  set widest 0.0
  set narrowest 1e9
  dict for {y spans} $rows {
    set spans [lsort -real -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      set gap [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]
      set widest [expr {max($widest, $gap)}]
      set narrowest [expr {min($narrowest, $gap)}]
    }
  }
  set row_edges [lsort -real [lmap inst $macros { lindex [box [$inst getBBox]] 1 }]]
  set lower_top [tcl::mathfunc::max {*}[lmap inst $macros {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    expr {$y0 < [lindex $row_edges end] ? $y1 : 0.0}
  }]]
  set spine_gap [expr {[lindex $row_edges end] - $lower_top}]
  set widest [expr {max($widest, $spine_gap)}]
  result channels [expr {$widest <= 12.0 && [dict size $rows] == 2}] \
    [format "%d rows, widest channel between partitions %.3f um (between rows %.3f um), 12 um allowed" \
      [dict size $rows] $widest $spine_gap]
  # Channels between partitions hold wires only, so the keep-out is half the narrowest.
  set macro_halo [list [expr {$narrowest / 2}] [lindex $macro_halo 1]]
}

# KEEP-OUTS
set halo_x [lindex $macro_halo 0]
set halo_y [lindex $macro_halo 1]
set intruders 0
set first ""
foreach inst $macros {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
  foreach cell $cells {
    if {[overlaps $keepout [box [$cell getBBox]]]} {
      incr intruders
      if {$first eq ""} {
        set first "[$cell getName] in the halo of [$inst getName]"
      }
    }
  }
}
result keepouts [expr {$intruders == 0}] [format "%d cells within %.3f x %.3f um of a macro %s" $intruders $halo_x $halo_y $first]

# CORRIDOR
if {[info exists corridor_layer] && $level eq "pyu_part"} {
  set corridor ""
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[[$shape getTechLayer] getName] eq $corridor_layer} {
      set corridor [box $shape]
    }
  }
  set crossing 0
  if {$corridor ne ""} {
    foreach net [$block getNets] {
      set shapes {}
      foreach swire [$net getSWires] {
        lappend shapes {*}[$swire getWires]
      }
      foreach shape $shapes {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $corridor_layer && [overlaps [box $shape] $corridor]} {
          incr crossing
        }
      }
    }
    lassign $corridor cx0 cy0 cx1 cy1
    foreach segment $segments {
      lassign $segment layer x0 y0 x1 y1
      if {$layer eq $corridor_layer && $x0 <= $cx1 && $x1 >= $cx0 && $y0 <= $cy1 && $y1 >= $cy0} {
        incr crossing
      }
    }
  }
  result corridor [expr {$corridor ne "" && $crossing == 0}] \
    "$corridor_layer blockage {$corridor}, $crossing wire and supply shapes inside it"
}

# PIN SIDES
proc pin_side {bterm} {
  lassign $::die dx0 dy0 dx1 dy1
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lassign [box $shape] x0 y0 x1 y1
      if {abs($y1 - $dy1) < 1e-3} { lappend sides north }
      if {abs($y0 - $dy0) < 1e-3} { lappend sides south }
      if {abs($x0 - $dx0) < 1e-3} { lappend sides west }
      if {abs($x1 - $dx1) < 1e-3} { lappend sides east }
    }
  }
  return [lsort -unique $sides]
}

set wrong 0
set first ""
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set actual [pin_side $bterm]
  if {$actual ne [list $expected]} {
    incr wrong
    if {$first eq ""} {
      set first "$name on {$actual}, wanted $expected"
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend pin_layers [[$shape getTechLayer] getName]
    }
  }
}
result pin_sides [expr {$wrong == 0 && [llength $pin_layers] > 0}] "$wrong of [llength [$block getBTerms]] ports off their edge $first"

# MACRO ORIENTATION
# A macro's pin edge is where its signal pins lie. That edge must face the core's logic, with
# no other macro and no core boundary within the clearance.
proc pin_edge {inst} {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box [$iterm getBBox]] px0 py0 px1 py1
    if {$px0 - $x0 < 0.05} { lappend edges west } elseif {$x1 - $px1 < 0.05} { lappend edges east } \
    elseif {$py0 - $y0 < 0.05} { lappend edges south } elseif {$y1 - $py1 < 0.05} { lappend edges north }
  }
  return [lsort -unique $edges]
}

if {$level eq "pyu_part"} {
  set bad 0
  set details {}
  foreach inst $macros {
    set edge [pin_edge $inst]
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    set reach $sram_pin_clearance
    switch -- $edge {
      east    { set front [list $x1 $y0 [expr {$x1 + $reach}] $y1] }
      west    { set front [list [expr {$x0 - $reach}] $y0 $x0 $y1] }
      north   { set front [list $x0 $y1 $x1 [expr {$y1 + $reach}]] }
      south   { set front [list $x0 [expr {$y0 - $reach}] $x1 $y0] }
      default { set front "" }
    }
    set ok [expr {$front ne ""}]
    if {$ok} {
      lassign $front fx0 fy0 fx1 fy1
      lassign $core cx0 cy0 cx1 cy1
      set ok [expr {$fx0 >= $cx0 - 1e-6 && $fx1 <= $cx1 + 1e-6 && $fy0 >= $cy0 - 1e-6 && $fy1 <= $cy1 + 1e-6}]
      foreach other $macros {
        if {$other ne $inst && [overlaps $front [box [$other getBBox]]]} {
          set ok 0
        }
      }
    }
    if {!$ok} {
      incr bad
      lappend details "[$inst getName] [$inst getOrient] with pins $edge"
    }
  }
  result macro_orientation [expr {$bad == 0 && [llength $macros] == 4}] \
    "$bad of [llength $macros] SRAMs without $sram_pin_clearance um of logic in front of their pins [join $details {, }]"
} else {
  set bad 0
  set misaligned 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    regexp {(\d+)$} [$inst getName] -> index
    set wanted [expr {$index < 4 ? "north" : "south"}]
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match core_* $pin]} {
        continue
      }
      lassign [box [$iterm getBBox]] px0 py0 px1 py1
      set side [expr {abs($py1 - $y1) < 1e-3 ? "north" : (abs($py0 - $y0) < 1e-3 ? "south" : "inside")}]
      if {$side ne $wanted} {
        incr bad
      }
      set port [$block findBTerm "core$index[string range $pin 4 end]"]
      if {$port eq "NULL"} {
        incr misaligned
        continue
      }
      lassign [box [[lindex [$port getBPins] 0] getBBox]] tx0 ty0 tx1 ty1
      if {abs(($tx0 + $tx1) - ($px0 + $px1)) > 2e-3} {
        incr misaligned
      }
    }
  }
  result macro_orientation [expr {$bad == 0}] "$bad partition core pins not on their row's die edge side"
  result core_alignment [expr {$misaligned == 0}] "$misaligned core ports off their partition pin"
}

# ROUTING LAYERS
set top [layer_number $limit_layer]
set supply_top [layer_number $limit_supply]
set high_pins [llength [lmap layer $pin_layers {expr {[layer_number $layer] > $top ? $layer : [continue]}}]]
set high_wires 0
set high_supply 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $supply_top} {
        incr high_supply
      }
    }
  }
}
foreach segment $segments {
  if {[layer_number [lindex $segment 0]] > $top} {
    incr high_wires
  }
}
set ok [expr {[layer_number $max_routing_layer] <= $top && [layer_number $max_supply_layer] <= $supply_top}]
result routing_layers [expr {$ok && $high_pins == 0 && $high_wires == 0 && $high_supply == 0}] \
  "settings $max_routing_layer and $max_supply_layer against $limit_layer and $limit_supply,\
 $high_pins pins, $high_wires wires and $high_supply supply shapes above"

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI pins, buffers and inverters to a
# scan_out port. Every scan cell must lie on exactly one chain, of one shift phase.
proc clock_phase {inst} {
  set net [[$inst findITerm CLK] getNet]
  set phase $::scan_default_phase
  for {set depth 0} {$depth < 64 && $net ne "NULL" && [llength [$net getBTerms]] == 0} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    foreach {pattern gate_phase} $::scan_phase_gates {
      if {[string match $pattern [$driver getName]]} {
        return $gate_phase
      }
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL"} {
      break
    }
    set net [$iterm getNet]
  }
  return $phase
}

proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets] && $i < 64} {incr i} {
    set net [lindex $nets $i]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        lappend sinks [list block $inst]
      } elseif {$pin eq "SI"} {
        lappend sinks [list cell $inst]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $sinks
}

# The chain count is the RTL's default for the parameter, followed through named constants
# of the package.
lassign $scan_chain_parameter parameter sources
set text ""
foreach source $sources {
  set file [open $source]
  append text [read $file] "\n"
  close $file
}
set scan_chains $parameter
for {set depth 0} {$depth < 4 && ![string is integer -strict $scan_chains]} {incr depth} {
  if {![regexp "(?:parameter|localparam)\\s+int\\s+$scan_chains\\s*=\\s*(\\w+)" $text -> scan_chains]} {
    break
  }
}
if {![string is integer -strict $scan_chains]} {
  result scan_chains 0 "no value for $parameter in $sources"
  exit 1
}

set scan_cells 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_cells
  }
}
set chained 0
set broken 0
set longest 0
set mixed 0
set excluded 0
set chains 0
set lines {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\\?\[(\d+)\\?\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[lsearch -index 0 [scan_sinks $net] block] >= 0} {
    continue
  }
  incr chains
  set length 0
  set phases {}
  set end ""
  while {$length <= $scan_cells} {
    set sinks [lsearch -all -inline -not -index 0 [scan_sinks $net] block]
    if {[llength $sinks] != 1} {
      set end "[llength $sinks] scan sinks after $length cells"
      break
    }
    lassign [lindex $sinks 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr length
    lappend phases [clock_phase $object]
    foreach pattern $scan_exclude {
      if {[string match $pattern [$object getName]]} {
        incr excluded
      }
    }
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$index\]" && $end ne "scan_out\\\[$index\\\]"} {
    incr broken
  }
  set phases [lsort -unique $phases]
  if {[llength $phases] > 1} {
    incr mixed
  }
  set longest [expr {max($longest, $length)}]
  incr chained $length
  lappend lines "scan_in\[$index\] $length cells, phase {$phases}, to $end"
}
result scan_chains [expr {$chains == $scan_chains && $broken == 0 && $chained == $scan_cells && $chained > 0}] \
  "$chains chains of $scan_chains, $chained of $scan_cells scan cells on them, $broken broken"
result chain_length [expr {$longest <= 1000 && $longest > 0}] "longest $longest, 1000 allowed"
result chain_phases [expr {$mixed == 0 && $excluded == 0}] "$mixed chains across phases, $excluded excluded flops chained"
foreach line $lines {
  puts "     $line"
}

puts "$failures checks failed"
exit [expr {$failures > 0}]
