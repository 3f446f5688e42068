# tdec_top: sign-off configuration of the top level
include = "signoff/tdec_top.limits.toml"
design = "design.json"

[files]
synth = "build/top_flow/synth/tdec_top.v"
def = "build/top_flow/final/tdec_top.def"
gds = "build/top_flow/final/tdec_top.gds"

[[macro]]
name = "tdec_chan"
lef = "build/chan_flow/views/tdec_chan.lef"
gds = "build/chan_flow/final/tdec_chan.gds"
lib = { slow = "build/chan_flow/views/tdec_chan_SS.lib", fast = "build/chan_flow/views/tdec_chan_FF.lib", typical = "build/chan_flow/views/tdec_chan_TT.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tdec_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdec_top.shift.sdc"]

# Scan ports in functional mode: each chain stays on its own clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The partitions' scan_clk pins are clock pins in functional mode too
[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]
