source [file join [file dirname [info script]] common.tcl]

# The views are written from the SDC without its driving cells, because the view writer would
# count the clock port's driver into every arc and the top would read hold too optimistic.
set ::sdc_without_drivers 1
set source_stage $::env(ABSTRACT_SOURCE)
set ::clock_tree_built [expr {$source_stage ne "place"}]
load_stage $source_stage
set block [layout_block]
set views $::env(VIEWS_DIR)
file mkdir $views
set corner_names {SS slow TT typical FF fast}

# TIMING VIEW
# The timer sees extracted wires only once they are read back from SPEF.
if {$source_stage in {route finish}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $layout_dir/abstract_$corner.spef
  read_spef $layout_dir/abstract_$corner.spef
} else {
  estimate_parasitics -placement
}
set name ${level}_[dict get $corner_names $corner]
write_timing_model -library_name $name -cell_name $level $views/$name.lib

# BALANCE VIEW
# The view's clock tree path is the latency of the partition's latest registers, its SRAMs
# behind their access gates, and the top's tree builder balances a partition's clock pin by it.
# The top must align its own flops with the partition's flops, which are clocked about 90 ps
# earlier. Its layout therefore reads a copy of the slow view whose clock tree path is the mean
# latency of the partition's flops. Timing arcs are the same, and sign-off and the hand-off use
# the view as written.
if {$corner eq "SS"} {
  set flop_latency [mean_clock_arrival clk]
  set file [open $views/$name.lib]
  set text [read $file]
  close $file
  set start [string first "timing_type : max_clock_tree_path;" $text]
  if {$start < 0} {
    error "no max_clock_tree_path in $views/$name.lib"
  }
  set end [string length $text]
  foreach next {"timing()" "pin("} {
    set at [string first $next $text $start]
    if {$at > 0 && $at < $end} {
      set end $at
    }
  }
  set arc [string range $text $start [expr {$end - 1}]]
  set tables [regexp -all -inline -indices {values\("([^"]+)"\)} $arc]
  if {[llength $tables] != 4} {
    error "the max_clock_tree_path in $views/$name.lib does not hold a rise and a fall table"
  }
  set latest 0.0
  # The fall table is replaced first, so that the rise table's place in the text stays valid.
  foreach {numbers whole} [lreverse $tables] {
    set values [split [string range $arc {*}$numbers] ,]
    set shift [expr {[lindex $values 0] - $flop_latency}]
    set latest [expr {max($latest, [lindex $values 0])}]
    set shifted [lmap value $values {format %.2f [expr {$value - $shift}]}]
    set arc [string replace $arc {*}$numbers [join $shifted ,]]
  }
  set file [open $views/${level}_balance.lib w]
  puts -nonewline $file [string range $text 0 [expr {$start - 1}]]$arc[string range $text $end end]
  close $file
  puts [format "Balance view: flops %.1f ps, latest register %.1f ps after the clock pin at SS" $flop_latency $latest]
}

# ABSTRACT
# Every layer that the partition uses is blocked whole, except the spine corridor on its top
# routing layer, which stays open for the top's wires. The corridor obstruction itself is
# removed first so that it does not appear among the shapes.
if {$corner eq "SS"} {
  source $layout_dir/plan.tcl
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $corridor_layer} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef -bloat_occupied_layers $views/$level.full.lef
  set file [open $views/$level.full.lef]
  set text [read $file]
  close $file
  lassign $corridor x0 y0 x1 y1
  set die [$block getDieArea]
  set open_rect [format "RECT  %s %s %s %s ;" [um [$die xMin]] $y1 [um [$die xMax]] [um [$die yMax]]]
  set start [string first "  OBS" $text]
  set obstructions [string range $text $start end]
  if {$start < 0 || ![regsub "(LAYER $corridor_layer ;\\s*)RECT\[^;\]*;" $obstructions "\\1$open_rect" obstructions]} {
    error "no $corridor_layer obstruction in the abstract"
  }
  set text [string range $text 0 [expr {$start - 1}]]$obstructions
  set file [open $views/$level.lef w]
  puts -nonewline $file $text
  close $file
  file delete $views/$level.full.lef
  puts "Abstract: $corridor_layer obstruction from y = $y1 um, corridor below it left open"
}
