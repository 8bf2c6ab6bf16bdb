source [file join [file dirname [info script]] common.tcl]

load_stage pdn
set block [layout_block]

# FIRST PLACEMENT
global_placement -density $place_density

# SPINE WIRES
# The spine's wire count is taken after the first placement, before repair splits nets, as the
# most nets that span one vertical line through the partitions. It is compared with the figure
# that sized the partitions' corridors.
if {$level eq "pyu_top"} {
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set xs {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs [um $x]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      lappend xs [um $x]
    }
    if {[llength $xs] > 1} {
      lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
  }
  set cuts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      set box [$inst getBBox]
      foreach share {0.05 0.5 0.95} {
        lappend cuts [expr {[um [$box xMin]] + $share * ([um [$box xMax]] - [um [$box xMin]])}]
      }
    }
  }
  set most 0
  foreach cut [lsort -real -unique $cuts] {
    set count 0
    foreach span $spans {
      if {[lindex $span 0] < $cut && [lindex $span 1] > $cut} {
        incr count
      }
    }
    if {$count > $most} {
      set most $count
      set where $cut
    }
  }
  source $::env(PART_VIEWS)/../layout/plan.tcl
  puts [format "Spine: %d nets span x = %.1f um, the most over the partitions, and the corridors were sized for %d" \
    $most $where $spine_wires]
}

# CHAIN PORTS
# A level owns the scan_in bits that reach no hardened block, and each pairs with the
# scan_out bit of the same index.
proc port_bits {base} {
  set bits {}
  foreach bterm [[layout_block] getBTerms] {
    if {[regexp "^${base}\\\\?\\\[(\\d+)\\\\?\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  return [lsort -integer -index 0 $bits]
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [layout_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

set outputs [dict create]
foreach bit [port_bits scan_out] {
  dict set outputs [lindex $bit 0] [lindex $bit 1]
}
set chain_ports {}
foreach bit [port_bits scan_in] {
  lassign $bit index bterm
  set net [$bterm getNet]
  set owned 1
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set owned 0
      }
    }
  }
  if {$owned} {
    lappend chain_ports [list $index $bterm [dict get $outputs $index]]
  }
}
set chain_count [llength $chain_ports]

# SCAN CELLS BY PHASE
set phases [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend phases [shift_phase $inst] $inst
  }
}
set total 0
dict for {phase cells} $phases {
  incr total [llength $cells]
}
if {$chain_count < [dict size $phases]} {
  error "$chain_count chains cannot keep [dict size $phases] shift phases apart"
}

# Each phase gets chains in proportion to its cells, at least one, and no chain over the limit.
set shares [dict create]
set left $chain_count
set phase_list [lsort -integer [dict keys $phases]]
foreach phase $phase_list {
  set cells [llength [dict get $phases $phase]]
  set share [expr {max(1, int(floor($chain_count * $cells / double($total))))}]
  dict set shares $phase $share
  incr left -$share
}
while {$left > 0} {
  set worst [lindex $phase_list 0]
  foreach phase $phase_list {
    if {[llength [dict get $phases $phase]] / double([dict get $shares $phase]) > \
        [llength [dict get $phases $worst]] / double([dict get $shares $worst])} {
      set worst $phase
    }
  }
  dict incr shares $worst
  incr left -1
}
dict for {phase share} $shares {
  set longest [expr {int(ceil([llength [dict get $phases $phase]] / double($share)))}]
  if {$longest > $scan_max_length} {
    error "phase $phase needs chains of $longest cells with $share chains, over $scan_max_length"
  }
}

# ORDER BY LOCATION
# Chains take strips across the scan pin edge, each of equal length. A chain runs away from
# the edge along one half of its strip and back along the other, so both its ends lie near
# the pins.
proc location {inst} {
  lassign [$inst getLocation] x y
  if {$::scan_pin_edge eq "west"} {
    return [list $y $x]
  }
  return [list $x $y]
}

# Along each half, the cells of one clock gate stay together, ordered by the mean position of
# the group, so that a shift path crosses from one clock branch to another only where a group
# ends. Ordered by position alone, 700 of the partition's hold buffers sat on scan inputs.
proc order_half {cells order} {
  set groups [dict create]
  foreach cell $cells {
    lassign [clock_root [lindex $cell 0]] root gates
    dict lappend groups [lindex $gates 0] $cell
  }
  set ranked {}
  dict for {gate members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap cell $members {lindex $cell 2}]] / [llength $members]}]
    lappend ranked [list $mean [lsort -real $order -index 2 $members]]
  }
  return [concat {*}[lmap group [lsort -real $order -index 0 $ranked] {lindex $group 1}]]
}

proc order_chains {cells count} {
  set cells [lsort -real -index 1 [lmap inst $cells {list $inst {*}[location $inst]}]]
  set chains {}
  set size [llength $cells]
  for {set k 0} {$k < $count} {incr k} {
    set strip [lrange $cells [expr {$k * $size / $count}] [expr {($k + 1) * $size / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set out [order_half [lrange $strip 0 [expr {$half - 1}]] -increasing]
    set back [order_half [lrange $strip $half end] -decreasing]
    lappend chains [lmap cell [concat $out $back] {lindex $cell 0}]
  }
  return $chains
}

set chains {}
foreach phase $phase_list {
  foreach chain [order_chains [dict get $phases $phase] [dict get $shares $phase]] {
    lappend chains [list $phase $chain]
  }
}

# STITCH
# A scan output port is freed of the constant that drives it in the netlist and gets a
# buffer from the last cell of its chain.
proc free_output {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    $iterm disconnect
    foreach input [$driver getITerms] {
      set source [$input getNet]
      if {$source eq "NULL" || [$input getSigType] in {POWER GROUND}} {
        continue
      }
      $input disconnect
      if {[llength [$source getITerms]] == 1 && [llength [$source getBTerms]] == 0} {
        set tie [[lindex [$source getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $source
      }
    }
    odb::dbInst_destroy $driver
  }
}

set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set report [open $layout_dir/chains.rpt w]
puts $report [format "%-6s %-6s %-6s %-14s %-14s %s -> %s" chain phase length scan_in scan_out first last]
foreach chain $chains port $chain_ports {
  lassign $chain phase cells
  lassign $port index input output
  set net [port_net $input]
  foreach cell $cells {
    [$cell findITerm SI] connect $net
    set net [[$cell findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$cell getName]_scan"]
      [$cell findITerm QN] connect $net
    }
  }
  set out_net [port_net $output]
  free_output $out_net
  set drive [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
  [$drive findITerm A] connect $net
  [$drive findITerm Y] connect $out_net
  puts $report [format "%-6d %-6d %-6d %-14s %-14s %s -> %s" $index $phase [llength $cells] \
    [$input getName] [$output getName] [[lindex $cells 0] getName] [[lindex $cells end] getName]]
}
close $report
puts "Scan chains: $total cells in $chain_count chains over [dict size $phases] phases, see chains.rpt"
connect_supplies

save_stage scan_stitch
