source [file join [file dirname [info script]] common.tcl]

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
set_wire_estimates
set block [layout_block]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Bus names in an order list expand to their bits, lowest first. A range such as fill_data[63:0]
# takes those bits only, and a braced group interleaves its buses bit by bit.
proc bus_bits {name} {
  set block [layout_block]
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base high low]} {
    set bits {}
    for {set i $low} {$i <= $high} {incr i} {
      lappend bits "$base\[$i\]"
    }
    return $bits
  }
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  set prefix "$name\["
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[string first $prefix $port] == 0 && [regexp {\[(\d+)\]$} $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {[llength $bits] == 0} {
    error "no port matches $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc expand_order {order} {
  set pins {}
  foreach entry $order {
    if {[llength $entry] == 1} {
      lappend pins {*}[bus_bits $entry]
      continue
    }
    set groups [lmap bus $entry {bus_bits $bus}]
    set longest [tcl::mathfunc::max {*}[lmap group $groups {llength $group}]]
    for {set i 0} {$i < $longest} {incr i} {
      foreach group $groups {
        if {$i < [llength $group]} {
          lappend pins [lindex $group $i]
        }
      }
    }
  }
  return $pins
}

# Pins go on the layer's tracks, spread evenly over the edge between two x limits, and skip
# tracks over supply straps so that each pin leaves the edge straight.
proc place_edge_pins {pins layer_name y x_low x_high blocked} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[layout_block] findTrackGrid $layer]
  set tracks {}
  foreach x [$grid getGridX] {
    set x [um $x]
    if {$x < $x_low || $x > $x_high} {
      continue
    }
    set free 1
    foreach span $blocked {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $x
    }
  }
  set count [llength $pins]
  if {$count > [llength $tracks] / 2} {
    error "[llength $tracks] free $layer_name tracks cannot take $count pins at two tracks apart"
  }
  set step [expr {($count > 1) ? ([llength $tracks] - 1) / double($count - 1) : 0}]
  set width [um [$layer getWidth]]
  for {set i 0} {$i < $count} {incr i} {
    set x [lindex $tracks [expr {round($i * $step)}]]
    place_pin -pin_name [lindex $pins $i] -layer $layer_name -location [list $x $y] \
      -pin_size [list $width $::pin_length] -placed_status
  }
  return [expr {($count > 1) ? ([lindex $tracks end] - [lindex $tracks 0]) / ($count - 1) : 0}]
}

if {$level eq "pyu_part"} {

  # CELL AREA
  # Scan flops are counted with their scan twins, which replace them after this stage, and
  # every port but the clock and the scan enable with the buffer that placement puts on it.
  set cell_area 0.0
  set sram_area 0.0
  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
      lappend srams $inst
      set sram_area [expr {$sram_area + [master_area $master]}]
    } elseif {![$master isBlock]} {
      set cell_area [expr {$cell_area + [master_area $master]}]
    }
  }
  set buffered 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] ne "clk" && [$bterm getName] ne "scan_en"} {
      incr buffered
    }
  }
  set buffer_area [expr {$buffered * [master_area [[ord::get_db] findMaster $port_buffer]]}]
  set flops [scan_candidates]
  set scan_growth 0.0
  foreach inst $flops {
    set master [$inst getMaster]
    set scan_growth [expr {$scan_growth + [master_area [scan_twin $master]] - [master_area $master]}]
  }
  if {[llength $srams] != 4} {
    error "expected four $sram_master SRAMs, found [llength $srams]"
  }
  set sram [[lindex $srams 0] getMaster]
  set sram_width [um [$sram getWidth]]
  set sram_height [um [$sram getHeight]]
  set tap_area [master_area [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]]
  puts [format "Standard cells %.1f um2 as synthesized, %.1f um2 with %d scan flops and %d port buffers, SRAMs %.1f um2" \
    $cell_area [expr {$cell_area + $scan_growth + $buffer_area}] [llength $flops] $buffered $sram_area]

  # OUTLINE
  # Utilization is the standard cells, taps included, over the core less the SRAMs. Taps stand
  # at both ends of each row segment and every tap distance in it, so their count follows the width.
  set logic_area [expr {$cell_area + $scan_growth + $buffer_area}]
  set width [expr {sqrt(($logic_area / $utilization + $sram_area) / $aspect_ratio)}]
  for {set pass 0} {$pass < 8} {incr pass} {
    set height [expr {$width * $aspect_ratio}]
    set stack_rows [expr {2 * $sram_height / $row_height}]
    set rows [expr {$height / $row_height}]
    set middle [expr {$width - 2 * ($sram_width + [lindex $macro_halo 0])}]
    set taps [expr {($rows - $stack_rows) * (2 + floor($width / $tap_distance)) \
                    + $stack_rows * (2 + floor($middle / $tap_distance))}]
    set free_area [expr {($logic_area + $taps * $tap_area) / $utilization}]
    set width [expr {sqrt(($free_area + $sram_area) / $aspect_ratio)}]
  }
  set die_width [snap [expr {$width + 2 * $core_margin}] $outline_grid]
  set die_height [snap [expr {$width * $aspect_ratio + 2 * $core_margin}] $outline_grid]
  if {[info exists die_size] && [llength $die_size] == 2} {
    puts [format "Outline %.3f x %.3f um as sized from this netlist, frozen outline used" $die_width $die_height]
    lassign $die_size die_width die_height
  }
  set core_width [snap_down [expr {$die_width - 2 * $core_margin}] $site_width]
  set core_height [snap_down [expr {$die_height - 2 * $core_margin}] $row_height]
  set core [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
  puts [format "Outline %.3f x %.3f um (%.1f um2), core %.3f x %.3f um, %.0f taps estimated, utilization %.1f%% planned" \
    $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height $taps \
    [expr {100 * ($logic_area + $taps * $tap_area) / ($core_width * $core_height - $sram_area)}]]

  source $platform/openRoad/make_tracks.tcl

  # SRAMS
  # The first bank of each pair takes the low half of a fill beat and the second the high half,
  # so first banks stack on the west edge with their pins turned east (MY) and second banks on
  # the east edge with their pins facing west. Pair 0 is the lower of each stack. Stacks are
  # centred in height on a 2.16 um grid, which keeps the SRAM pins on M4 tracks and the macro
  # edges on row boundaries.
  set stack_height [expr {2 * $sram_height + $sram_stack_gap}]
  set stack_low [snap [expr {$core_margin + ($core_height - $stack_height) / 2}] 2.16]
  foreach inst $srams {
    if {![regexp {g_pair\\?\[(\d+)\\?\]\.g_bank\\?\[(\d+)\\?\]} [$inst getName] -> pair half]} {
      error "cannot read the pair and half of [$inst getName]"
    }
    set y [expr {$stack_low + $pair * ($sram_height + $sram_stack_gap)}]
    if {$half == 0} {
      place_macro -macro_name [$inst getName] -location [list [lindex $core 0] $y] -orientation MY -exact
    } else {
      place_macro -macro_name [$inst getName] -location [list [expr {[lindex $core 2] - $sram_width}] $y] \
        -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
  }

  # ROWS AND TAPS
  # Rows are cut back by the halo around each SRAM. The SRAMs stand flush with the side edges,
  # so no row is left between a macro and the core edge, where one under 14 um gets no tap.
  tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

  # SPINE CORRIDOR
  set channel_tracks 0.0
  foreach {layer pitch} $spine_layers {
    set channel_tracks [expr {$channel_tracks + $spine_channel / $pitch}]
  }
  set channel_wires [expr {$channel_tracks * $routing_track_use}]
  set corridor_pitch [dict get $spine_layers $corridor_layer]
  set corridor_height [expr {($spine_wires - $channel_wires) / 2.0 * $corridor_pitch / $routing_track_use}]
  set corridor_height [expr {ceil($corridor_height / 0.576) * 0.576}]
  puts [format "Spine of %d wires, %.0f in the %.1f um channel, corridor %.3f um of %s on each row" \
    $spine_wires $channel_wires $spine_channel $corridor_height $corridor_layer]
  set corridor [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $corridor_layer] \
    0 0 [dbu $die_width] [dbu $corridor_height]]

  # M5 STRAP OFFSET
  # A strap pair that ends over the end of an SRAM's M4 supply pins gets no via there, so the
  # offset is moved along the M5 tracks until every pair lies clear of those ends.
  set core_x [lindex $core 0]
  set pin_ends {}
  foreach inst $srams {
    set box [$inst getBBox]
    lappend pin_ends [expr {[um [$box xMin]] + 0.048}] [expr {[um [$box xMax]] - 0.048}]
  }
  set strap_offset ""
  for {set offset $m5_offset} {$offset < $m5_offset + $m5_pitch} {set offset [expr {$offset + 0.048}]} {
    set clear 1
    foreach column [m5_columns $core_x [lindex $core 2] $offset] {
      lassign $column x width kind
      foreach end $pin_ends {
        if {$end > $x - 0.05 && $end < $x + 2 * $width + $m5_spacing + 0.05} {
          set clear 0
        }
      }
    }
    if {$clear} {
      set strap_offset $offset
      break
    }
  }
  if {$strap_offset eq ""} {
    error "no M5 strap offset clears the SRAM supply pin ends"
  }
  puts [format "Straps: M5 pairs every %.2f um from %.3f um past the core edge, and %.3f um pairs between them under the corridor" \
    $m5_pitch $strap_offset $corridor_m5_width]

  set file [open $layout_dir/plan.tcl w]
  puts $file "set corridor {0 0 $die_width $corridor_height}"
  puts $file "set spine_wires $spine_wires"
  puts $file "set strap_offset $strap_offset"
  close $file

  # PINS
  # The corridor's wider M5 pairs reach the spine edge only.
  set core_blocked {}
  set spine_blocked {}
  foreach column [m5_columns $core_x [lindex $core 2] $strap_offset] {
    lassign $column x width kind
    set span [list [expr {$x - $m5_spacing}] [expr {$x + 2 * $width + 2 * $m5_spacing}]]
    lappend spine_blocked $span
    if {$kind eq "regular"} {
      lappend core_blocked $span
    }
  }
  set pin_low $pin_edge_margin
  set pin_high [expr {$die_width - $pin_edge_margin}]
  set core_pins [expand_order $core_edge_order]
  set spine_pins [expand_order $spine_edge_order]
  set core_spacing [place_edge_pins $core_pins $pin_layer [expr {$die_height - $pin_length / 2}] $pin_low $pin_high $core_blocked]
  set spine_spacing [place_edge_pins $spine_pins $pin_layer [expr {$pin_length / 2}] $pin_low $pin_high $spine_blocked]
  set placed [llength [concat $core_pins $spine_pins]]
  if {$placed != [llength [$block getBTerms]]} {
    error "$placed pins placed of [llength [$block getBTerms]] ports"
  }
  puts [format "Pins: %d on the core edge %.3f um apart, %d on the spine edge %.3f um apart, on %s" \
    [llength $core_pins] $core_spacing [llength $spine_pins] $spine_spacing $pin_layer]

} else {

  # PARTITION SIZE
  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      regexp {(\d+)$} [$inst getName] -> index
      lappend parts [list $index $inst]
    }
  }
  set parts [lsort -integer -index 0 $parts]
  if {[llength $parts] != 8} {
    error "expected eight $partition_master partitions, found [llength $parts]"
  }
  set part_master [[lindex $parts 0 1] getMaster]
  set part_width [um [$part_master getWidth]]
  set part_height [um [$part_master getHeight]]

  # WEST AND EAST COLUMNS
  # The columns are sized from the area of the registers named for them, with the logic that
  # synthesis put between them counted in proportion to the top's own registers.
  proc group_area {patterns} {
    set area 0.0
    foreach inst [[layout_block] getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          set area [expr {$area + [master_area [$inst getMaster]]}]
          break
        }
      }
    }
    return $area
  }
  set own_area 0.0
  set flop_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set own_area [expr {$own_area + [master_area $master]}]
      if {[regexp {^(DFF|SDF)} [$master getName]]} {
        set flop_area [expr {$flop_area + [master_area $master]}]
      }
    }
  }
  set logic_share [expr {$own_area / $flop_area}]
  set west_area [expr {[group_area $west_column] * $logic_share}]
  set east_patterns {}
  foreach {name place patterns} $regions {
    if {$place eq "east"} {
      lappend east_patterns {*}$patterns
    }
  }
  set east_area [expr {[group_area $east_patterns] * $logic_share}]

  set die_height [expr {2 * ($edge_strip + $part_height) + $spine_channel}]
  set row_span [expr {$die_height - 2 * $core_margin}]
  set west_need [expr {$west_area / $column_density / $row_span}]
  set channel [expr {min($channel_limit, floor($channel_width / $outline_grid) * $outline_grid)}]
  set east_width [expr {max($east_least, $east_area / $column_density / $row_span) + $core_margin + $channel / 2}]
  set east_width [expr {ceil($east_width / $outline_grid) * $outline_grid}]
  set die_width [snap [expr {$die_height * $die_aspect}] $outline_grid]
  set west_width [expr {$die_width - 4 * $part_width - 3 * $channel - $east_width}]
  if {$west_width < $west_need + $core_margin} {
    set die_width [expr {$die_width + ceil(($west_need + $core_margin - $west_width) / $outline_grid) * $outline_grid}]
    set west_width [expr {$die_width - 4 * $part_width - 3 * $channel - $east_width}]
  }
  set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl
  puts [format "Die %.3f x %.3f um (%.1f um2, %.2f to 1), partitions %.3f x %.3f um, channels %.3f um" \
    $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] \
    $part_width $part_height $channel]
  puts [format "Die columns: west %.3f um for %.0f um2 of cells, east %.3f um for %.0f um2" \
    $west_width $west_area $east_width $east_area]

  # PARTITION ROWS
  # Partitions 0 to 3 stand west to east in the north row with their core edge up, and 4 to 7
  # below them mirrored (MX), so both rows turn their spine edge to the channel between them.
  set south_y $edge_strip
  set north_y [expr {$edge_strip + $part_height + $spine_channel}]
  foreach part $parts {
    lassign $part index inst
    set x [expr {$west_width + ($index % 4) * ($part_width + $channel)}]
    if {$index < 4} {
      place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
    } else {
      place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
  }

  # ROWS AND TAPS
  # The halo takes half a channel on each side, so the channels between partitions hold
  # wires only and no row shorter than 14 um is left beside a partition.
  tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x [expr {$channel / 2}] -halo_width_y [lindex $macro_halo 1]

  # REGIONS
  # A region takes the cells that its patterns name and that no region before it took, and
  # then, in a few passes, every cell whose signal nets reach only that group and ports. The placer keeps all other cells out
  # of a region, so a register's output inverter left outside would be pushed into the strips.
  proc column_region {name patterns} {
    set block [layout_block]
    set region [odb::dbRegion_create $block $name]
    set group [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL"} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          $group addInst $inst
          break
        }
      }
    }
    return $group
  }

  proc grow_groups {passes} {
    for {set pass 0} {$pass < $passes} {incr pass} {
      set joins {}
      foreach inst [[layout_block] getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
          continue
        }
        set groups {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
            continue
          }
          foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst} {
              set peer_group [$peer getGroup]
              lappend groups [expr {$peer_group eq "NULL" ? "" : [$peer_group getName]}]
            }
          }
        }
        set groups [lsort -unique $groups]
        if {[llength $groups] == 1 && [lindex $groups 0] ne ""} {
          lappend joins $inst [[layout_block] findGroup [lindex $groups 0]]
          continue
        }

        # Logic that feeds only one group, such as a node's input multiplexers, joins it too,
        # because left outside the regions it was placed in the west column, and the spine then
        # carried both its inputs and its outputs.
        set sinks {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
          }
          foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst} {
              set peer_group [$peer getGroup]
              lappend sinks [expr {$peer_group eq "NULL" ? "" : [$peer_group getName]}]
            }
          }
          if {[llength [$net getBTerms]] > 0} {
            lappend sinks ""
          }
        }
        set sinks [lsort -unique $sinks]
        if {[llength $sinks] == 1 && [lindex $sinks 0] ne ""} {
          lappend joins $inst [[layout_block] findGroup [lindex $sinks 0]]
        }
      }
      foreach {inst group} $joins {
        $group addInst $inst
      }
    }
  }

  # The bus stages take a band of each column at the height of the spine, so that the wires
  # between them run along the spine channel. Spine registers take the lower half of the
  # channel near the partitions that they serve, and the upper half stays free for repeaters.
  set spine_low [expr {$edge_strip + $part_height + [lindex $macro_halo 1]}]
  set spine_middle [expr {$edge_strip + $part_height + $spine_channel / 2}]
  set east_left [expr {$die_width - $east_width}]
  set columns [dict create west [list $core_margin [expr {$west_width - $channel / 2}]] \
                           east [list [expr {$east_left + $channel / 2}] [expr {$die_width - $core_margin}]]]
  set groups {}
  foreach {name place patterns} $regions {
    lappend groups $name [column_region $name $patterns]
  }
  grow_groups 3
  proc rows_for {group width {density 0}} {
    if {$density == 0} {
      set density $::column_density
    }
    set area 0.0
    foreach inst [$group getInsts] {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
    return [expr {max(4, ceil($area / $density / $width / $::row_height))}]
  }
  set band 0.0
  foreach {name place patterns} $regions {
    if {[llength $place] == 1} {
      lassign [dict get $columns $place] low high
      set density [expr {$place eq "east" ? $east_band_density : $column_density}]
      set rows [rows_for [dict get $groups $name] [expr {$high - $low}] $density]
      set band [expr {max($band, ceil($rows / 2.0) * $row_height)}]
    }
  }
  foreach {name place patterns} $regions {
    set region [[dict get $groups $name] getRegion]
    if {[lindex $place 1] eq "above"} {
      lassign [dict get $columns [lindex $place 0]] low high
      set bottom [expr {$spine_middle + $band}]
      set top [expr {$bottom + [rows_for [dict get $groups $name] [expr {$high - $low}]] * $row_height}]
      set box [list $low $bottom $high $top]
    } elseif {[lindex $place 0] eq "spine"} {
      lassign $place area from to quarter
      set low [expr {$west_width + $from * ($part_width + $channel)}]
      set high [expr {min($east_left, $west_width + $to * ($part_width + $channel) - $channel)}]
      set height [expr {floor(($spine_middle - $spine_low) / 2 / $row_height) * $row_height}]
      set bottom [expr {$spine_low + $quarter * $height}]
      set box [list $low $bottom $high [expr {$bottom + $height}]]
    } else {
      lassign [dict get $columns $place] low high
      set box [list $low [expr {$spine_middle - $band}] $high [expr {$spine_middle + $band}]]
    }
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    set group_area 0.0
    foreach inst [[dict get $groups $name] getInsts] {
      set group_area [expr {$group_area + [master_area [$inst getMaster]]}]
    }
    puts [format "Regions: %s holds %d cells of %.1f um2 in {%s}" $name [llength [[dict get $groups $name] getInsts]] \
      $group_area [join [lmap value $box {format %.2f $value}]]]
  }

  # CORE PINS
  # Each core link port stands on the die edge straight out from its partition pin.
  set core_ports 0
  foreach part $parts {
    lassign $part index inst
    set edge_y [expr {$index < 4 ? $die_height - $pin_length / 2 : $pin_length / 2}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match core_* $pin]} {
        continue
      }
      set port "core$index[string range $pin 4 end]"
      set box [$iterm getBBox]
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
      place_pin -pin_name $port -layer $core_pin_layer -location [list $x $edge_y] \
        -pin_size [list [um [[[[ord::get_db] getTech] findLayer $core_pin_layer] getWidth]] $pin_length] -placed_status
      incr core_ports
    }
  }

  # SIDE PINS
  # Side pins stand a fixed pitch apart, centred on the spine, so that the bus and the AXI
  # ends reach the spine with the least climb through the columns.
  set spine_middle [expr {$edge_strip + $part_height + $spine_channel / 2}]
  proc place_side_pins {pins layer_name x middle} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set tracks {}
    foreach y [[[layout_block] findTrackGrid $layer] getGridY] {
      lappend tracks [um $y]
    }
    set count [llength $pins]
    set step [expr {max(2, round($::side_pin_pitch / ([lindex $tracks 1] - [lindex $tracks 0])))}]
    set centre 0
    while {$centre < [llength $tracks] - 1 && [lindex $tracks $centre] < $middle} {
      incr centre
    }
    set first [expr {$centre - ($count - 1) * $step / 2}]
    set last [expr {$first + ($count - 1) * $step}]
    if {[lindex $tracks $first] < $::pin_edge_margin || $last >= [llength $tracks] \
        || [lindex $tracks $last] > [um [[[layout_block] getDieArea] yMax]] - $::pin_edge_margin} {
      error "$count $layer_name pins at $::side_pin_pitch um do not fit on the edge"
    }
    for {set i 0} {$i < $count} {incr i} {
      place_pin -pin_name [lindex $pins $i] -layer $layer_name \
        -location [list $x [lindex $tracks [expr {$first + $i * $step}]]] \
        -pin_size [list $::pin_length [um [$layer getWidth]]] -placed_status
    }
    return [format "%.1f to %.1f um" [lindex $tracks $first] [lindex $tracks $last]]
  }
  set west_pins [lreverse [expand_order $west_edge_order]]
  set east_pins [lreverse [expand_order $east_edge_order]]
  set west_span [place_side_pins $west_pins $side_pin_layer [expr {$pin_length / 2}] $spine_middle]
  set east_span [place_side_pins $east_pins $side_pin_layer [expr {$die_width - $pin_length / 2}] $spine_middle]
  set placed [expr {$core_ports + [llength $west_pins] + [llength $east_pins]}]
  if {$placed != [llength [$block getBTerms]]} {
    error "$placed pins placed of [llength [$block getBTerms]] ports"
  }
  puts [format "Pins: %d core ports on their partition pins, %d west from %s, %d east from %s, %.3f um apart" \
    $core_ports [llength $west_pins] $west_span [llength $east_pins] $east_span $side_pin_pitch]
}

save_stage floorplan
