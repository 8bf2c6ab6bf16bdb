include = ["signoff/pyu_top.limits.toml", "signoff/pyu_top.sources.toml"]
design = "designs/pyu_top.json"

[files]
synth = "build/pyu_top/synth.v"
def = "build/pyu_top/final.def"
gds = "build/pyu_top/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = { slow = "build/views/fakeram_256x64.lib", typical = "build/views/fakeram_256x64.lib", fast = "build/views/fakeram_256x64.lib" }

[[macro]]
name = "pyu_part"
lef = "build/pyu_part/views/pyu_part.lef"
gds = "build/pyu_part/final.gds"
lib = { slow = "build/pyu_part/views/pyu_part_slow.lib", typical = "build/pyu_part/views/pyu_part_typical.lib", fast = "build/pyu_part/views/pyu_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pyu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pyu_top_shift.sdc"]

# PORT DRIVERS AND LOADS
# The budgets are the specification's, in the locked limits.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"

[[rebuilt]]
committed = "signoff/pyu_top.sources.toml"
built = "build/pyu_top/layout/power_sources.toml"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
