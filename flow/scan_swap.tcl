source [file join [file dirname [info script]] common.tcl]

load_stage floorplan
set block [layout_block]

# SCAN ENABLE
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# SCAN TWINS
# The twin has the same D, CLK and QN pins, so each flop is rebuilt under its own name with
# its nets, its placement group and SE on scan_en. SI stays open until the chains are stitched
# by location.
set flops [scan_candidates]
set kept 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr kept
  }
}
set kept [expr {$kept - [llength $flops]}]
foreach inst $flops {
  set name [$inst getName]
  set twin_master [scan_twin [$inst getMaster]]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $twin_master $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $enable
  if {$group ne "NULL"} {
    $group addInst $twin
  }
}
puts "Scan flops: [llength $flops] swapped to their scan twins, $kept flops left out of the chains"

save_stage scan_swap
