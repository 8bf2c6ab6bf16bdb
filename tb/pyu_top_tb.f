--timescale 1ns/1ps
rtl/pyu_pkg.sv
rtl/lib/pyu_clock_gate.sv
rtl/lib/pyu_sync.sv
rtl/lib/pyu_sram.sv
rtl/pyu_part_banks.sv
rtl/pyu_part_bist.sv
rtl/pyu_part_ingress.sv
rtl/pyu_part_readyq.sv
rtl/pyu_part_reqq.sv
rtl/pyu_part_sched.sv
rtl/pyu_part_tracker.sv
rtl/pyu_part_waitq.sv
rtl/pyu_part.sv
rtl/pyu_top_axi_ar.sv
rtl/pyu_top_axi_arb.sv
rtl/pyu_top_axi_r.sv
rtl/pyu_top_bus.sv
rtl/pyu_top_cdc.sv
rtl/pyu_top_cdc_command.sv
rtl/pyu_top_cdc_handshake.sv
rtl/pyu_top_clkgen.sv
rtl/pyu_top_column.sv
rtl/pyu_top_drops.sv
rtl/pyu_top_fill.sv
rtl/pyu_top_marker.sv
rtl/pyu_top_regs.sv
rtl/pyu_top_reset.sv
rtl/pyu_top_tick.sv
rtl/pyu_top.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_128x64.sv
tb/pyu_top_tb_pkg.sv
tb/pyu_top_memory.sv
tb/pyu_top_core.sv
tb/pyu_top_tb.sv
tb/pyu_top_tb_checks.sv
