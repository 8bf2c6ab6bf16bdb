source [file join [file dirname [info script]] common.tcl]

load_stage scan_swap
set block [layout_block]
set tech [[ord::get_db] getTech]

# GLOBAL CONNECTIONS
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "pyu_part"} {

  # CORRIDOR STRAPS
  # Wider M5 pairs stand between the regular ones and are held out of the core from one M6
  # pitch above the spine corridor by obstructions that are removed again once the grid is
  # built. Each is then tied to the M6 just above the corridor and carries current down into
  # it, where the partition has no M6.
  source $layout_dir/plan.tcl
  set core [$block getCoreArea]
  set core_left [um [$core xMin]]
  set m5 [$tech findLayer M5]
  set hold_low [expr {[lindex $corridor 3] + $m6_pitch}]
  set holds {}
  set corridor_offset ""
  foreach column [m5_columns $core_left [um [$core xMax]] $strap_offset] {
    lassign $column x width kind
    if {$kind eq "corridor"} {
      lappend holds [odb::dbObstruction_create $block $m5 [dbu [expr {$x - 0.01}]] [dbu $hold_low] \
        [dbu [expr {$x + 2 * $width + $m5_spacing + 0.01}]] [$core yMax]]
      if {$corridor_offset eq ""} {
        set corridor_offset [expr {$x - $core_left}]
      }
    }
  }

  # CORE GRID
  define_pdn_grid -name core -voltage_domains CORE -pins $max_supply_layer
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $strap_offset
  add_pdn_stripe -grid core -layer M5 -width $corridor_m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset $corridor_offset
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # SRAM GRID
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [concat $macro_halo $macro_halo]
  add_pdn_connect -grid sram -layers {M4 M5}

  pdngen

  foreach hold $holds {
    odb::dbObstruction_destroy $hold
  }

} else {

  # SPINE STRAPS
  # M6 is laid at a pitch that puts one pair in the middle of the spine channel and one in
  # each edge strip, and regular pairs in the west and east columns. Pairs that would fall
  # into the partitions' spine corridors are held out by obstructions that are removed again
  # once the grid is built. Elsewhere over a partition its own obstructions keep M6 out.
  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend parts $inst
    }
  }
  set core [$block getCoreArea]
  set core_bottom [um [$core yMin]]
  set low_x 1e9
  set high_x 0
  set rows {}
  foreach inst $parts {
    set box [$inst getBBox]
    set low_x [expr {min($low_x, [um [$box xMin]])}]
    set high_x [expr {max($high_x, [um [$box xMax]])}]
    lappend rows [um [$box yMin]] [um [$box yMax]]
  }
  set rows [lsort -real -unique $rows]
  lassign $rows south_low south_high north_low north_high
  source $::env(PART_VIEWS)/../layout/plan.tcl
  set corridor_height [lindex $corridor 3]
  set m6 [$tech findLayer M6]
  set holds [list \
    [odb::dbObstruction_create $block $m6 [dbu $low_x] [dbu [expr {$south_high - $corridor_height}]] [dbu $high_x] [dbu $south_high]] \
    [odb::dbObstruction_create $block $m6 [dbu $low_x] [dbu $north_low] [dbu $high_x] [dbu [expr {$north_low + $corridor_height}]]]]
  set pair [expr {2 * $m6_width + $m6_spacing}]
  set strip_middle [expr {($core_bottom + $south_low) / 2}]
  set spine_middle [expr {($south_high + $north_low) / 2}]
  set steps [expr {round(($spine_middle - $strip_middle) / $m6_pitch)}]
  set m6_step [expr {($spine_middle - $strip_middle) / $steps}]
  set m6_offset [expr {$strip_middle - $core_bottom - $pair / 2}]

  # CORE GRID
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_step -offset $m6_offset
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # The stock via arrays break the cut spacing above M6 (V6 at 34 nm, wanted 45 nm, and V8
  # too close for the GDS), so their cut pitch is given.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # PARTITION GRID
  # The top's M7 straps land on the partitions' M6 supply pins.
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

  pdngen

  foreach hold $holds {
    odb::dbObstruction_destroy $hold
  }

  # BUMPS
  # Bumps stand on a 50 um grid centred on the die, VDD and VSS alternating in both directions.
  # A column or row is added wherever more than half a pitch is left over, so that no edge of
  # the die lies over 25 um beyond the outer bumps.
  # A bump feeds the grid at every crossing of its net's M9 and M8 straps under its pad,
  # and these points are written as the sign-off's power sources.
  set die [$block getDieArea]
  set die_width [um [$die xMax]]
  set die_height [um [$die yMax]]
  set columns [expr {int(round($die_width / $bump_pitch))}]
  set bump_rows [expr {int(round($die_height / $bump_pitch))}]
  set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
  set y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
  proc strap_centres {net layer} {
    set centres {}
    foreach swire [[[layout_block] findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} {
          if {$layer eq "M9"} {
            lappend centres [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
          } else {
            lappend centres [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
          }
        }
      }
    }
    return [lsort -real -unique $centres]
  }
  set points [dict create VDD {} VSS {}]
  set bumps [dict create VDD 0 VSS 0]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $bump_rows} {incr j} {
      set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
      set cx [expr {$x0 + $i * $bump_pitch}]
      set cy [expr {$y0 + $j * $bump_pitch}]
      dict incr bumps $net
      foreach x [strap_centres $net M9] {
        if {abs($x - $cx) > $bump_pad / 2} {
          continue
        }
        foreach y [strap_centres $net M8] {
          if {abs($y - $cy) <= $bump_pad / 2} {
            dict lappend points $net [format {["M9", %.3f, %.3f]} $x $y]
          }
        }
      }
    }
  }
  set file [open $layout_dir/power_sources.toml w]
  puts $file "# Generated by flow/pdn.tcl from the top's bump grid; make bump-sources copies it into signoff/."
  puts $file "\[power\]"
  foreach net {VDD VSS} {
    puts $file "sources.$net = \[[join [dict get $points $net] {, }]\]"
  }
  close $file
  puts [format "Bumps: %d x %d at %.0f um, %d VDD and %d VSS, %d and %d source points" $columns $bump_rows \
    $bump_pitch [dict get $bumps VDD] [dict get $bumps VSS] [llength [dict get $points VDD]] [llength [dict get $points VSS]]]
}

save_stage pdn
