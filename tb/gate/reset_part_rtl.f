rtl/pyu_pkg.sv
rtl/lib/pyu_clock_gate.sv
rtl/lib/pyu_sram.sv
rtl/lib/pyu_sync.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_128x64.sv
rtl/pyu_part_ingress.sv
rtl/pyu_part_tracker.sv
rtl/pyu_part_waitq.sv
rtl/pyu_part_readyq.sv
rtl/pyu_part_sched.sv
rtl/pyu_part_reqq.sv
rtl/pyu_part_banks.sv
rtl/pyu_part_bist.sv
rtl/pyu_part.sv
tb/gate/reset_part_tb.sv
