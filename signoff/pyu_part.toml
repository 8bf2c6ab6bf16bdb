include = "signoff/pyu_part.limits.toml"
design = "designs/pyu_part.json"

[files]
synth = "build/pyu_part/synth.v"
def = "build/pyu_part/final.def"
gds = "build/pyu_part/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = { slow = "build/views/fakeram_256x64.lib", typical = "build/views/fakeram_256x64.lib", fast = "build/views/fakeram_256x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pyu_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pyu_part_shift.sdc"]

# PORT BUDGETS
# Derived from the top's budgets in the specification, section Port budgets.
# rst_n comes from the column's reset register beside the partition and takes 250 ps (the
# partition budgets of the specification); every other spine input takes 330 ps.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fill_*"
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "core_*"
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.3]
output_ns = [0.0, 1.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"

# FUNCTIONAL PEAK
# The stream run keeps one beat a cycle on a pair while the running thread loads from it.
[power]
workload = "test=stream_pair"
