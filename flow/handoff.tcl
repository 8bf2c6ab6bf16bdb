source [file join [file dirname [info script]] common.tcl]

set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_DIR)
set database $::env(DATABASE)
file mkdir $out
if {![file readable $database]} {
  error "the database $database cannot be read"
}
read_db $database
set block [layout_block]

# PHYSICAL VIEWS
if {$step eq "layout"} {

  # NETLISTS
  set physical_cells {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {$master in $fill_cells || [string match TAPCELL* $master] || [string match DECAP* $master]} {
      lappend physical_cells $master
    }
  }
  write_verilog -remove_cells $physical_cells $out/$level.v
  write_verilog -include_pwr_gnd $out/$level.physical.v
  puts "Netlists: [llength [$block getInsts]] instances, without the masters {$physical_cells} in $level.v"

  # ABSTRACT
  # Every layer that the top uses is blocked whole around its pins.
  if {$level eq "pyu_top"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
  }

  # PARASITICS
  # The kit has one set of extraction rules, so this file serves every corner.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$level.spef

  # PIN ORDERS
  # North and south edges run west to east, west and east edges north to south.
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
      error "port [$bterm getName] has [llength $bpins] pins, where one shape is expected"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] == [$die yMax]} {
      lappend pins [list north [$box xMin] [$bterm getName] $layer $x $y [$box getDX]]
    } elseif {[$box yMin] == [$die yMin]} {
      lappend pins [list south [$box xMin] [$bterm getName] $layer $x $y [$box getDX]]
    } elseif {[$box xMin] == [$die xMin]} {
      lappend pins [list west [expr {-[$box yMin]}] [$bterm getName] $layer $x $y [$box getDY]]
    } elseif {[$box xMax] == [$die xMax]} {
      lappend pins [list east [expr {-[$box yMin]}] [$bterm getName] $layer $x $y [$box getDY]]
    } else {
      error "port [$bterm getName] does not touch the die edge"
    }
  }
  set file [open $out/${level}_pins.csv w]
  puts $file "level,edge,index,pin,layer,x_um,y_um,width_um"
  foreach edge {north east south west} {
    set index 0
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin edge key name layer x y width
      puts $file [format "%s,%s,%d,%s,%s,%.4f,%.4f,%.4f" $level $edge $index $name $layer [um $x] [um $y] [um $width]]
      incr index
    }
  }
  close $file
  puts "Pins: [llength $pins] signal ports on the die edges"
  exit
}

# TIMING VIEWS
# One mode at one corner, with the extraction of the layout step and the tree built.
set mode $::env(MODE)
set name ${level}_${mode}_$corner
set ::clock_tree_built 1
read_spef $out/$level.spef

if {$step eq "constraints"} {
  read_sdc $::env(SDC)
  write_sdc $out/$name.sdc
  write_sdf -digits 4 $out/$name.sdf
  puts [format "Timing: %s setup %.1f ps, hold %.1f ps" $name [worst_slack -max] [worst_slack -min]]
} elseif {$step eq "model"} {

  # The view writer would count the clock port's driving cell into every arc, so the
  # constraints are read without their set_driving_cell lines.
  set file [open $::env(SDC)]
  set lines [split [read $file] "\n"]
  close $file
  set kept [lmap line $lines {expr {[regexp {^\s*set_driving_cell\s} $line] ? [continue] : $line}}]
  if {[llength $kept] == [llength $lines]} {
    error "$::env(SDC) has no set_driving_cell line to leave out"
  }
  file mkdir $::env(WORK_DIR)
  set stripped $::env(WORK_DIR)/${name}_without_drivers.sdc
  set file [open $stripped w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  read_sdc $stripped
  write_timing_model -library_name $name -cell_name $level $out/$name.lib
  puts "Model: $name.lib without [expr {[llength $lines] - [llength $kept]}] driving cell lines"
} else {
  error "unknown hand-off step $step"
}
