# LIBRARIES
set cell_vts {R L SL}
set macro_lefs [list $platform/lef/fakeram_256x64.lef]
# The SRAM has a typical view only, so every corner reads it.
set macro_libs [dict create \
  SS [list $platform/lib/NLDM/fakeram_256x64.lib] \
  TT [list $platform/lib/NLDM/fakeram_256x64.lib] \
  FF [list $platform/lib/NLDM/fakeram_256x64.lib]]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# The platform's *xp* bar takes the hold delay cells too. Hold repair alone may use them, because
# HB4xp67 gives about 73 ps at SS for the area of a BUFx4, which gives 40.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# FLOORPLAN
set utilization 0.62
# The outline was frozen at RTL freeze (66.240 x 122.112 um at 62% planned). Later netlists are
# placed in it and not sized again, because the level above is planned around it.
set die_size {66.240 122.112}
set aspect_ratio 1.87                  ;# core height over width
set core_margin 1.08
set outline_grid 0.576                 ;# common pitch of M3 to M7 tracks
set sram_master fakeram_256x64
set macro_halo {2.0 2.0}               ;# x and y
set sram_pin_clearance 10.0            ;# logic in front of each SRAM pin edge
# The lowest read pin of the upper SRAM lies 60 nm inside its edge, so with the banks of a stack
# abutted the router cannot reach it and keep its M4 spacing to the bank below. One 2.16 um step
# keeps the upper bank's pins on M4 tracks and its edges on rows.
set sram_stack_gap 2.16
set tap_distance 25

# SPINE CORRIDOR
# Horizontal tracks of M2, M4 and M6 in the channel between the rows take part of the spine,
# and the rest runs on M6 over the spine edge of each row. The wire count is the most nets that
# span one vertical line through the top's partitions, as the top's first placement counts
# them (1,104 over partitions 0 and 4, against the plan's estimate of 920).
set spine_wires 1104
set spine_channel 12.0
set routing_track_use 0.69
set spine_layers {M2 0.036 M4 0.048 M6 0.064}
set corridor_layer M6

# PINS
set pin_layer M5
set pin_length 0.192
set pin_edge_margin 3.0
set pin_sides {north {core_*} south {*}}
set core_edge_order {
  core_yield_valid core_yield_ready core_yield_thread core_yield_mask core_yield_fetch
  core_yield_all core_yield_prio core_yield_timeout core_yield_lines
  core_ls_valid core_ls_ready core_ls_write core_ls_addr {core_ls_wdata core_ls_rdata} core_ls_rvalid
  core_resume_valid core_resume_ready core_resume_thread core_resume_cause core_resume_landed core_resume_error
}
set spine_edge_order {
  fill_data[63:0]
  fill_valid fill_thread fill_slot fill_last fill_resp
  clk rst_n
  req_valid req_ready req_thread req_slot req_line
  cfg_tick cfg_enable bist_start bist_done bist_fail stat_drop
  scan_en scan_in scan_out
  fill_data[127:64]
}

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set corridor_m5_width 0.6              ;# pairs midway between the regular ones, under the corridor

# SCAN
set scan_clock clk
set scan_chain_parameter {CHAINS {rtl/pyu_part.sv rtl/pyu_pkg.sv}}
set scan_exclude {}
set scan_phase_gates {}
set scan_default_phase 0
set scan_max_length 1000
set scan_pin_edge south

# PLACEMENT
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.68

# TEST PINS
set static_inputs {}

# CLOCK TREE
set clock_tree_macros {fakeram_256x64}
set macro_clock_pin clk
set macro_clock_gate ICGx4_ASAP7_75t_R
# LVT clock cells took the flops' insertion from 223 to 162 ps at SS (run T02). A slew aim of
# 60 ps at SS, about 45 at typical against sign-off's 60, lets a leaf drive more flops: 205
# buffers instead of 264 at the clock tree stage, at the same insertion.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_tree_options {-max_slew 60}
set setup_margin 10
# Flat timing read hold inside the partition equal to the partition alone, so the margin
# covers only the views and the router.
set hold_margin 5
# With only missed ends padded, the partition's req_valid came out 95 ps later within its own
# budget, which the top's request nodes could not take (run R13), so the partition keeps the
# repair that release 1.0 was signed off with.
set hold_missed_only 0
set clock_taps {}

# ROUTING
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M6
# Global routing keeps the full capacity of every layer. A cut of 10% on M2 to M4 overflowed
# along the spine edge, where the corridor has no M6 and the wider M5 pairs take vertical tracks.
set routing_adjustments {}
# Detailed routing starts within 40 ps. Global route read from +22.5 to -32.8 ps on the scheduler's
# pick path between builds that differ only in the rst_n budget, and the ECO stage, which repairs on
# the extracted wires, took the top from -44.6 ps to +0.1 ps in run R08.
set route_slack_limit 40
set route_time_limit 2400
set max_supply_layer M6

# ECO
# The routed database is repaired on its extracted wires. The core inputs carry hold cells and
# end the setup ranking: at a margin of 5 ps they kept 5.7 ps after the ECO, at 15 ps they
# reached 15.1 ps with no cell added (run T02), so the margin is the sign-off target and more.
set eco_setup_margin 18
set eco_hold_margin 5

# FINISH
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set macro_gds {}
set empty_cells {fakeram_256x64}                ;# the kit has no GDS of its SRAM

# PICTURE
set picture_width 400
