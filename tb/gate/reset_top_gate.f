tb/models/fakeram_256x64.sv
tb/gate/pyu_top_idle.sv
tb/gate/reset_top_tb.sv
