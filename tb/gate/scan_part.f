rtl/lib/pyu_clock_gate.sv
rtl/pyu_top_clkgen.sv
rtl/pyu_top_marker.sv
tb/models/fakeram_256x64.sv
tb/gate/scan_tester.sv
tb/gate/scan_part_tb.sv
