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

# FIXED OUTPUTS AND UNUSED INPUTS
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
  "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arlock", "m_axi_arcache", "m_axi_arprot", "m_axi_arqos"]
reason = "every read is one 64-byte aligned INCR burst of four 128-bit beats, so the low address bits and the burst fields are fixed"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
  "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
  "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field lies above bit 15, as the register map gives"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.settings_ready", "u_cdc.u_command.acknowledge", "u_cdc.u_command.echo", "u_cdc.u_command.refuse",
  "u_cdc.u_command.request", "u_cdc.u_command.token", "u_cdc.u_settings.acknowledge", "u_cdc.u_settings.request",
  "u_cdc.u_status.acknowledge", "u_cdc.u_status.request"]
reason = "single-bit levels, each through two flops: request and acknowledge of the settings, command and status handshakes; the command's refusal and reset token, held on clk until the pclk echo of the token returns; and the clk side's ready flag, cleared by the clk reset and set by the first settings taken after it"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_settings.held", "u_cdc.u_status.held"]
to = ["u_cdc.u_settings.dst_data", "u_cdc.u_status.dst_data"]
reason = "held words, loaded on the far side only after the synchronized request, and stable until the acknowledge returns, since neither side's own reset ends a request in flight that the far side can still take"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part*.core_yield_valid", "u_part*.core_ls_valid", "u_part*.core_resume_ready", "u_axi_ar.*", "u_axi_r.beat_valid"]
reason = "the pin gates each handshake input in the cycle in which it falls, as it gates the port's own ready or valid, so no logic behind a port acts on a transfer that the port refuses; the ports document counts rst_n in clk cycles, and the constraints hold these paths, like the port gates, to one clk period less the setup uncertainty (808 ps); a rising pin reaches these registers and partition inputs only while the synchronized reset still holds them and the partitions in reset. A pin that falls outside that timing can leave one of them metastable, as it can the core's or the memory's register behind a gated port"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_reset.u_sync_clk.stage1", "u_reset.u_sync_pclk.stage1", "u_reset.u_sync_preset_clk.stage1"]
reason = "the reset pins are asynchronous and reach only the first stages of their synchronizers"
