tb/models/fakeram_256x64.sv
tb/gate/reset_part_tb.sv
