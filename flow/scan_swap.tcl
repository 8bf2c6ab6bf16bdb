source [file join [file dirname [info script]] common.tcl]

load_stage floorplan
set block [layout_block]

# SCAN ENABLE
# Where the level holds hardened blocks, its own flops take the enable that the blocks take on
# their scan_en pins, which is the shift clock generator's registered copy. The pin itself may
# fall inside the last shift window, while later phases still shift.
set enable ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [set pin [$inst findITerm scan_en]] eq "NULL"} {
    continue
  }
  if {$enable eq ""} {
    set enable [$pin getNet]
  } elseif {[$pin getNet] ne $enable} {
    error "hardened blocks take scan_en from different nets"
  }
}
if {$enable eq "NULL"} {
  error "the hardened blocks' scan_en pins are unconnected"
}
if {$enable eq ""} {
  set enable_port [$block findBTerm scan_en]
  set enable [$enable_port getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_port connect $enable
  }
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
puts "Scan flops: [llength $flops] swapped to their scan twins with SE on [$enable getName], $kept flops left out of the chains"

save_stage scan_swap
