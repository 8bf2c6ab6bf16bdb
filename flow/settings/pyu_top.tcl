# LIBRARIES
set part_views [expr {[info exists ::env(PART_VIEWS)] ? $::env(PART_VIEWS) : "build/pyu_part/views"}]
set cell_vts {R L SL}
set macro_lefs [list $part_views/pyu_part.lef]
# The layout reads the slow view's copy for balancing, whose clock tree path is the partition's
# flops. The hand-off's models read the view as written, because their own clock tree paths
# count the partition's.
set slow_view [expr {[info exists ::env(HANDOFF_STEP)] ? "pyu_part_slow.lib" : "pyu_part_balance.lib"}]
set macro_libs [dict create \
  SS [list $part_views/$slow_view] \
  TT [list $part_views/pyu_part_typical.lib] \
  FF [list $part_views/pyu_part_fast.lib]]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# The platform's *xp* bar takes the hold delay cells too. Hold repair alone may use them, because
# HB4xp67 gives about 73 ps at SS for the area of a BUFx4, which gives 40.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# FLOORPLAN
set die_aspect 1.3                     ;# width over height
set core_margin 1.08
set outline_grid 0.576                 ;# common pitch of M3 to M7 tracks
set partition_master pyu_part
set edge_strip 4.032                   ;# core link port buffers between a row and the die edge
set spine_channel 11.52                  ;# 20 track pitches, within the 12 um channel limit
set channel_limit 12.0
# Channels between partitions carry only wires, so they are kept narrow and the width that the
# die's proportion leaves goes to the west column, where a thousand pins and the AXI ends meet.
set channel_width 5.76
set macro_halo {0 0.54}                ;# x is set to half the channel, so channels get no rows
set east_least 14.0                    ;# rows under 14 um beside a macro get no tap
set column_density 0.5
# The spine's bus wires leave the channel inside the east band, and the router needs room there
# for their vias down to the second bus stage.
set east_band_density 0.4
set tap_distance 25

# REGIONS
# A region is a band of a column at the spine's height, a box of a column just above that band,
# or a quarter of the spine channel's height (0 the lowest) between two positions counted in
# partition columns from the west.
set regions {
  bus_west {west} {u_bus_west.* u_axi_r.* u_axi_ar.*}
  bus_east {east} {u_bus_east.* u_gate_east.*}
  column_0 {spine 0.0 1.0 0} {g_node1*0*.u_node.* g_column*0*.u_column.*
    g_spine_column*0*.u_gate.*}
  column_1 {spine 1.0 2.0 0} {g_node1*1*.u_node.* g_column*1*.u_column.*
    g_spine_column*1*.u_gate.*}
  column_2 {spine 2.0 3.0 0} {g_node1*2*.u_node.* g_column*2*.u_column.*
    g_spine_column*2*.u_gate.*}
  column_3 {spine 3.0 4.0 0} {g_node1*3*.u_node.* g_column*3*.u_column.*
    g_spine_column*3*.u_gate.*}
  clock {west above} {u_clkgen.* u_gate_west.*}
  root {spine 0.0 1.0 2} {u_node3.* u_gate_root.*}
  node2_0 {spine 0.5 1.5 1} {g_node2*0*.u_node.* g_spine_node2*0*.u_gate.*}
  fill {spine 1.5 2.5 1} {u_fill.* u_gate_fill.*}
  node2_1 {spine 2.5 3.5 1} {g_node2*1*.u_node.* g_spine_node2*1*.u_gate.*}
}
# The west column is sized for these registers and the logic between them.
set west_column {
  u_axi_ar.* u_axi_r.* u_node3.* u_regs.* u_cdc.* u_clkgen.* u_reset.* u_tick.* u_drops.*
  u_marker.* u_gate_west.* u_bus_west.*
}

# PINS
set pin_length 0.192
set pin_edge_margin 3.0
set core_pin_layer M5
set side_pin_layer M4
set side_pin_pitch 0.192
set pin_sides {
  north {core0_* core1_* core2_* core3_*}
  south {core4_* core5_* core6_* core7_*}
  east {bus_out*}
  west {*}
}
set west_edge_order {
  apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr pclk presetn
  m_axi_arvalid m_axi_arready m_axi_araddr m_axi_arid m_axi_arlen m_axi_arsize m_axi_arburst
  m_axi_arlock m_axi_arcache m_axi_arprot m_axi_arqos
  bus_in[575:288]
  clk rst_n
  bus_in[287:0]
  m_axi_rvalid m_axi_rready m_axi_rid m_axi_rresp m_axi_rlast m_axi_rdata
  test_mode scan_en scan_phase {scan_in scan_out}
}
set east_edge_order {bus_out}

# POWER GRID
set rail_width 0.018
# The drop gathered on the thin rails of the spine channel between M5 straps 10.8 um apart
# (run P03). Wide M5 at half that pitch feeds them, and the channel keeps one M6 pair in its
# middle, because with pairs along its edges as well the spine's registers were clocked 52 ps later
# and the top took 1,400 more hold buffers (run P03).
set m5_width 0.312
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
# The channel's M6 pair carries the current of the spine's cells sideways from the M7 straps, and
# on run R14's layout it took the largest part of the drop at the worst point (3.8 mV of 11.4 in
# one 4-um segment), so the top's M6 straps are wider than the partitions'.
set m6_width 0.416
set m6_spacing 0.096
set m6_pitch 10.8
set m7_width 0.544
set m7_spacing 0.192
set m7_pitch 17.28                     ;# at most 20 um between landings on partition M6
# Wider M8 and M9 put about seven strap crossings under each 16-um bump pad.
set m8_width 2.0
set m8_spacing 1.0
set m8_pitch 6.0
set m8_offset 2.0
set m9_width 2.0
set m9_spacing 1.0
set m9_pitch 6.0
set m9_offset 2.0
set bump_pitch 50.0
set bump_pad 16.0

# SCAN
set scan_clock clk
set scan_chain_parameter {TOP_CHAINS {rtl/pyu_top.sv rtl/pyu_pkg.sv}}
set scan_exclude {*u_sync_* u_clkgen.* u_marker.* u_reset.* u_regs.*}
set scan_phase_gates {
  g_pair*0*.u_gate.u_icg 0 g_pair*1*.u_gate.u_icg 1 g_pair*2*.u_gate.u_icg 2 g_pair*3*.u_gate.u_icg 3
  u_gate_west.u_icg 0 u_gate_east.u_icg 0 u_gate_root.u_icg 0 u_gate_fill.u_icg 0
  g_spine_column*.u_gate.u_icg 0 g_spine_node2*.u_gate.u_icg 0
}
set scan_default_phase 0
set scan_max_length 1000
set scan_pin_edge west

# PLACEMENT
set port_buffer BUFx4_ASAP7_75t_R
set place_density 0.55

# TEST PINS
set static_inputs {test_mode}

# CLOCK TREE
# The partitions stay on the tree while it is built, because their views give the latency of
# their own trees and the builder balances them against the top's flops with it.
set clock_tree_macros {}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
# The top's trunks are long, so unbuffered their delay stays at FF while the partitions' trees,
# made of cells, get faster. A buffer every 50 um keeps the top's tree mostly cells too.
# The trees below the trunk's taps are short and take no non-default rule, because with the
# rule on their upper levels the spine's M6 over partition column 0 overflowed (run T02).
set clock_tree_options {-distance_between_buffers 50 -apply_ndr none}
set setup_margin 10
set hold_margin 10
# Padding every end up to the margin and beyond put 2,955 delay cells in at global route in
# release 1.0, where sign-off later read the core load data outputs 100 ps past the margin.
set hold_missed_only 1
# Every register of the shift clock generator stays on the register tree. In run R10 those that feed
# the gate enables stood on the gates' own clock nets, about 430 ps ahead of it: the two readers of
# scan_en then lay 251 ps apart, scan_en missed setup by 256 ps into the early one, the phase count
# took eight hold buffers on its way to the shift enable, and one gate's clock net reached 106 ps of
# slew. From the register tree a gate enable still has about 400 ps to the gate's next edge.
set clock_taps {}

# CLOCK TRUNK
# clk runs along the middle of the spine channel as a chain of large buffers, and each phase
# gate takes the nearest trunk segment. The stage keeps each buffer's wire short enough that the
# buffer's own delay dominates (about 45 ps a stage at SS). The trunk and the pair gates' nets
# keep twice the layer's spacing, which halves their coupling to the bus wires beside them on M6.
# The router keeps no wider width on this kit and writes such wires at the least width without
# the spacing either: in run T03 the trunk's extracted wire capacitance was 2.4 times the estimate
# and its east end 80 ps later than balanced.
set clock_port clk
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_stage 90.0
set clock_trunk_entry 4.0
set clock_trunk_spacing *2
set clock_gate_cell ICGx4_ASAP7_75t_L
# A tap short of the latest is delayed by HB4xp67 (70 to 95 ps at SS) while it lacks over 100 ps,
# and by BUFx2 after that.
set clock_balance_cells {HB4xp67_ASAP7_75t_R 100 BUFx2_ASAP7_75t_R 0}
set clock_balance_step 8
set clock_balance_limit 24
set clock_balance_samples 48

# ROUTING
set min_routing_layer M2
# Clock nets keep off M2 to M4, which the spine fills with signal wires. There they were
# detoured and slowed, which put 120 ps between the bus stages at global route.
set min_clock_layer M5
set max_routing_layer M7
set routing_adjustments {M4 0.1 M6 0.1}
# The top goes on to detailed routing within 120 ps, and the ECO stage repairs the rest on the
# extracted wires. Global route read -42 to -104 ps from one build to the next, and on run R07
# the ECO took -65 ps after routing to -0.2 ps. The misses count from the late arrival of a
# clock tree of about 800 ps.
set route_slack_limit 120
set route_time_limit 3000
set max_supply_layer M9

# ECO
# The routed database is repaired on its extracted wires, with a small margin because the
# sign-off's extraction read within a few ps of the flow's.
set eco_setup_margin 5
set eco_hold_margin 10
set eco_bus_output_margin 65            ;# the flat reference's lower reconvergence credit, run L02
set eco_axi_input_margin 20             ;# the flat reference's later mean arrival, 12.8 ps in run R20
set eco_port_skew 30                    ;# sign-off allows 41.65 ps, and read 0.6 ps more than the flow in run R24
# Hold cells on paths under this setup slack are trimmed to the hold margin and a guard. Hold
# cells go in before routing, on estimated clocks, and the trunk's taps meet differently once
# extracted. With a bound of 100 ps the bus inputs, which now keep over 100 ps of setup, kept
# 51 ps of hold above the margin in two HB3xp67 cells a bit (run T04), so every hold cell is
# taken in. The partition keeps its hold cells, because its hold margin is the thinner one.
set eco_trim_setup 1000
set eco_trim_guard 5

# FINISH
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set macro_gds [list $part_views/../final.gds]
set empty_cells {fakeram_256x64}                ;# the kit has no GDS of its SRAM

# PICTURE
set picture_width 1400
