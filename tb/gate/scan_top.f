tb/models/fakeram_256x64.sv
tb/gate/pyu_top_idle.sv
tb/gate/scan_tester.sv
tb/gate/scan_top_tb.sv
