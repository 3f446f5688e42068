# tdec_top: sign-off configuration of the top level
include = "signoff/tdec_top.limits.toml"
design = "design.json"

# The flow's folder, which a trial layout can replace: -D top_build=FOLDER
[vars]
top_build = "build/top_flow"

[files]
synth = "$top_build/synth/tdec_top.v"
def = "$top_build/final/tdec_top.def"
gds = "$top_build/final/tdec_top.gds"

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


# Fixed AXI fields and the unused response ID
[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awsize", "axi_awburst", "axi_awcache", "axi_awprot", "axi_wstrb"]
reason = "every burst is INCR of 16-byte beats with ID 0, cache 0011, prot 000 and all strobes set, as the interface fixes"

[[allow]]
what = "unread_input"
names = ["axi_bid"]
reason = "the master issues ID 0 only, so the response ID carries nothing"

# Clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.host_req", "u_regs.core_ack"]
reason = "request and acknowledge of the four-phase register port handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.host_we", "u_reg_port.host_addr", "u_reg_port.host_wdata", "u_regs.core_rdata"]
reason = "held stable while the request is up, taken behind the synchronized request or acknowledge"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_axi.b_valid", "u_chan*.core_rst_n"]
modes = ["func"]
reason = "core_rst_n gates the AXI handshake outputs at once, which b_valid samples, and each partition synchronizes it itself"

[[crossing]]
scheme = "other"
from = ["rx_rst*_n"]
to = ["u_chan*.rx_rst_n"]
modes = ["func"]
reason = "each lane reset goes straight to its partition, which synchronizes it into both of its domains"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, released by reset synchronizers"

[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "held for the whole of a mode by the tester"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan"

# Supply bumps on M9, 16 um pads on a 43.2 um grid with VDD and VSS alternating, none over the notch.
# Each bump feeds its rail's M9 strap under the pad at five points over 12 um.
[power]
# The bench loads its registers with cfg_clk at the signed-off period in this run
workload = "test=workload +load_cfg_period_ns=10"
sources.VDD = [
  ["M9", 7.6, 15.6], ["M9", 7.6, 18.6], ["M9", 7.6, 21.6], ["M9", 7.6, 24.6], ["M9", 7.6, 27.6],
  ["M9", 94.0, 15.6], ["M9", 94.0, 18.6], ["M9", 94.0, 21.6], ["M9", 94.0, 24.6], ["M9", 94.0, 27.6],
  ["M9", 180.4, 15.6], ["M9", 180.4, 18.6], ["M9", 180.4, 21.6], ["M9", 180.4, 24.6], ["M9", 180.4, 27.6],
  ["M9", 266.8, 15.6], ["M9", 266.8, 18.6], ["M9", 266.8, 21.6], ["M9", 266.8, 24.6], ["M9", 266.8, 27.6],
  ["M9", 353.2, 15.6], ["M9", 353.2, 18.6], ["M9", 353.2, 21.6], ["M9", 353.2, 24.6], ["M9", 353.2, 27.6],
  ["M9", 439.6, 15.6], ["M9", 439.6, 18.6], ["M9", 439.6, 21.6], ["M9", 439.6, 24.6], ["M9", 439.6, 27.6],
  ["M9", 526.0, 15.6], ["M9", 526.0, 18.6], ["M9", 526.0, 21.6], ["M9", 526.0, 24.6], ["M9", 526.0, 27.6],
  ["M9", 50.8, 58.8], ["M9", 50.8, 61.8], ["M9", 50.8, 64.8], ["M9", 50.8, 67.8], ["M9", 50.8, 70.8],
  ["M9", 137.2, 58.8], ["M9", 137.2, 61.8], ["M9", 137.2, 64.8], ["M9", 137.2, 67.8], ["M9", 137.2, 70.8],
  ["M9", 223.6, 58.8], ["M9", 223.6, 61.8], ["M9", 223.6, 64.8], ["M9", 223.6, 67.8], ["M9", 223.6, 70.8],
  ["M9", 310.0, 58.8], ["M9", 310.0, 61.8], ["M9", 310.0, 64.8], ["M9", 310.0, 67.8], ["M9", 310.0, 70.8],
  ["M9", 396.4, 58.8], ["M9", 396.4, 61.8], ["M9", 396.4, 64.8], ["M9", 396.4, 67.8], ["M9", 396.4, 70.8],
  ["M9", 482.8, 58.8], ["M9", 482.8, 61.8], ["M9", 482.8, 64.8], ["M9", 482.8, 67.8], ["M9", 482.8, 70.8],
  ["M9", 569.2, 58.8], ["M9", 569.2, 61.8], ["M9", 569.2, 64.8], ["M9", 569.2, 67.8], ["M9", 569.2, 70.8],
  ["M9", 7.6, 102.0], ["M9", 7.6, 105.0], ["M9", 7.6, 108.0], ["M9", 7.6, 111.0], ["M9", 7.6, 114.0],
  ["M9", 94.0, 102.0], ["M9", 94.0, 105.0], ["M9", 94.0, 108.0], ["M9", 94.0, 111.0], ["M9", 94.0, 114.0],
  ["M9", 180.4, 102.0], ["M9", 180.4, 105.0], ["M9", 180.4, 108.0], ["M9", 180.4, 111.0], ["M9", 180.4, 114.0],
  ["M9", 266.8, 102.0], ["M9", 266.8, 105.0], ["M9", 266.8, 108.0], ["M9", 266.8, 111.0], ["M9", 266.8, 114.0],
  ["M9", 353.2, 102.0], ["M9", 353.2, 105.0], ["M9", 353.2, 108.0], ["M9", 353.2, 111.0], ["M9", 353.2, 114.0],
  ["M9", 439.6, 102.0], ["M9", 439.6, 105.0], ["M9", 439.6, 108.0], ["M9", 439.6, 111.0], ["M9", 439.6, 114.0],
  ["M9", 526.0, 102.0], ["M9", 526.0, 105.0], ["M9", 526.0, 108.0], ["M9", 526.0, 111.0], ["M9", 526.0, 114.0],
  ["M9", 50.8, 145.2], ["M9", 50.8, 148.2], ["M9", 50.8, 151.2], ["M9", 50.8, 154.2], ["M9", 50.8, 157.2],
  ["M9", 137.2, 145.2], ["M9", 137.2, 148.2], ["M9", 137.2, 151.2], ["M9", 137.2, 154.2], ["M9", 137.2, 157.2],
  ["M9", 223.6, 145.2], ["M9", 223.6, 148.2], ["M9", 223.6, 151.2], ["M9", 223.6, 154.2], ["M9", 223.6, 157.2],
  ["M9", 310.0, 145.2], ["M9", 310.0, 148.2], ["M9", 310.0, 151.2], ["M9", 310.0, 154.2], ["M9", 310.0, 157.2],
  ["M9", 396.4, 145.2], ["M9", 396.4, 148.2], ["M9", 396.4, 151.2], ["M9", 396.4, 154.2], ["M9", 396.4, 157.2],
  ["M9", 482.8, 145.2], ["M9", 482.8, 148.2], ["M9", 482.8, 151.2], ["M9", 482.8, 154.2], ["M9", 482.8, 157.2],
  ["M9", 569.2, 145.2], ["M9", 569.2, 148.2], ["M9", 569.2, 151.2], ["M9", 569.2, 154.2], ["M9", 569.2, 157.2],
  ["M9", 7.6, 188.4], ["M9", 7.6, 191.4], ["M9", 7.6, 194.4], ["M9", 7.6, 197.4], ["M9", 7.6, 200.4],
  ["M9", 94.0, 188.4], ["M9", 94.0, 191.4], ["M9", 94.0, 194.4], ["M9", 94.0, 197.4], ["M9", 94.0, 200.4],
  ["M9", 180.4, 188.4], ["M9", 180.4, 191.4], ["M9", 180.4, 194.4], ["M9", 180.4, 197.4], ["M9", 180.4, 200.4],
  ["M9", 266.8, 188.4], ["M9", 266.8, 191.4], ["M9", 266.8, 194.4], ["M9", 266.8, 197.4], ["M9", 266.8, 200.4],
  ["M9", 50.8, 231.6], ["M9", 50.8, 234.6], ["M9", 50.8, 237.6], ["M9", 50.8, 240.6], ["M9", 50.8, 243.6],
  ["M9", 137.2, 231.6], ["M9", 137.2, 234.6], ["M9", 137.2, 237.6], ["M9", 137.2, 240.6], ["M9", 137.2, 243.6],
  ["M9", 223.6, 231.6], ["M9", 223.6, 234.6], ["M9", 223.6, 237.6], ["M9", 223.6, 240.6], ["M9", 223.6, 243.6],
  ["M9", 310.0, 231.6], ["M9", 310.0, 234.6], ["M9", 310.0, 237.6], ["M9", 310.0, 240.6], ["M9", 310.0, 243.6],
  ["M9", 7.6, 274.8], ["M9", 7.6, 277.8], ["M9", 7.6, 280.8], ["M9", 7.6, 283.8], ["M9", 7.6, 286.8],
  ["M9", 94.0, 274.8], ["M9", 94.0, 277.8], ["M9", 94.0, 280.8], ["M9", 94.0, 283.8], ["M9", 94.0, 286.8],
  ["M9", 180.4, 274.8], ["M9", 180.4, 277.8], ["M9", 180.4, 280.8], ["M9", 180.4, 283.8], ["M9", 180.4, 286.8],
  ["M9", 266.8, 274.8], ["M9", 266.8, 277.8], ["M9", 266.8, 280.8], ["M9", 266.8, 283.8], ["M9", 266.8, 286.8],
  ["M9", 50.8, 318.0], ["M9", 50.8, 321.0], ["M9", 50.8, 324.0], ["M9", 50.8, 327.0], ["M9", 50.8, 330.0],
  ["M9", 137.2, 318.0], ["M9", 137.2, 321.0], ["M9", 137.2, 324.0], ["M9", 137.2, 327.0], ["M9", 137.2, 330.0],
  ["M9", 223.6, 318.0], ["M9", 223.6, 321.0], ["M9", 223.6, 324.0], ["M9", 223.6, 327.0], ["M9", 223.6, 330.0],
  ["M9", 310.0, 318.0], ["M9", 310.0, 321.0], ["M9", 310.0, 324.0], ["M9", 310.0, 327.0], ["M9", 310.0, 330.0],
]
sources.VSS = [
  ["M9", 48.2, 15.6], ["M9", 48.2, 18.6], ["M9", 48.2, 21.6], ["M9", 48.2, 24.6], ["M9", 48.2, 27.6],
  ["M9", 134.6, 15.6], ["M9", 134.6, 18.6], ["M9", 134.6, 21.6], ["M9", 134.6, 24.6], ["M9", 134.6, 27.6],
  ["M9", 221.0, 15.6], ["M9", 221.0, 18.6], ["M9", 221.0, 21.6], ["M9", 221.0, 24.6], ["M9", 221.0, 27.6],
  ["M9", 307.4, 15.6], ["M9", 307.4, 18.6], ["M9", 307.4, 21.6], ["M9", 307.4, 24.6], ["M9", 307.4, 27.6],
  ["M9", 393.8, 15.6], ["M9", 393.8, 18.6], ["M9", 393.8, 21.6], ["M9", 393.8, 24.6], ["M9", 393.8, 27.6],
  ["M9", 480.2, 15.6], ["M9", 480.2, 18.6], ["M9", 480.2, 21.6], ["M9", 480.2, 24.6], ["M9", 480.2, 27.6],
  ["M9", 566.6, 15.6], ["M9", 566.6, 18.6], ["M9", 566.6, 21.6], ["M9", 566.6, 24.6], ["M9", 566.6, 27.6],
  ["M9", 5.0, 58.8], ["M9", 5.0, 61.8], ["M9", 5.0, 64.8], ["M9", 5.0, 67.8], ["M9", 5.0, 70.8],
  ["M9", 91.4, 58.8], ["M9", 91.4, 61.8], ["M9", 91.4, 64.8], ["M9", 91.4, 67.8], ["M9", 91.4, 70.8],
  ["M9", 177.8, 58.8], ["M9", 177.8, 61.8], ["M9", 177.8, 64.8], ["M9", 177.8, 67.8], ["M9", 177.8, 70.8],
  ["M9", 264.2, 58.8], ["M9", 264.2, 61.8], ["M9", 264.2, 64.8], ["M9", 264.2, 67.8], ["M9", 264.2, 70.8],
  ["M9", 350.6, 58.8], ["M9", 350.6, 61.8], ["M9", 350.6, 64.8], ["M9", 350.6, 67.8], ["M9", 350.6, 70.8],
  ["M9", 437.0, 58.8], ["M9", 437.0, 61.8], ["M9", 437.0, 64.8], ["M9", 437.0, 67.8], ["M9", 437.0, 70.8],
  ["M9", 523.4, 58.8], ["M9", 523.4, 61.8], ["M9", 523.4, 64.8], ["M9", 523.4, 67.8], ["M9", 523.4, 70.8],
  ["M9", 48.2, 102.0], ["M9", 48.2, 105.0], ["M9", 48.2, 108.0], ["M9", 48.2, 111.0], ["M9", 48.2, 114.0],
  ["M9", 134.6, 102.0], ["M9", 134.6, 105.0], ["M9", 134.6, 108.0], ["M9", 134.6, 111.0], ["M9", 134.6, 114.0],
  ["M9", 221.0, 102.0], ["M9", 221.0, 105.0], ["M9", 221.0, 108.0], ["M9", 221.0, 111.0], ["M9", 221.0, 114.0],
  ["M9", 307.4, 102.0], ["M9", 307.4, 105.0], ["M9", 307.4, 108.0], ["M9", 307.4, 111.0], ["M9", 307.4, 114.0],
  ["M9", 393.8, 102.0], ["M9", 393.8, 105.0], ["M9", 393.8, 108.0], ["M9", 393.8, 111.0], ["M9", 393.8, 114.0],
  ["M9", 480.2, 102.0], ["M9", 480.2, 105.0], ["M9", 480.2, 108.0], ["M9", 480.2, 111.0], ["M9", 480.2, 114.0],
  ["M9", 566.6, 102.0], ["M9", 566.6, 105.0], ["M9", 566.6, 108.0], ["M9", 566.6, 111.0], ["M9", 566.6, 114.0],
  ["M9", 5.0, 145.2], ["M9", 5.0, 148.2], ["M9", 5.0, 151.2], ["M9", 5.0, 154.2], ["M9", 5.0, 157.2],
  ["M9", 91.4, 145.2], ["M9", 91.4, 148.2], ["M9", 91.4, 151.2], ["M9", 91.4, 154.2], ["M9", 91.4, 157.2],
  ["M9", 177.8, 145.2], ["M9", 177.8, 148.2], ["M9", 177.8, 151.2], ["M9", 177.8, 154.2], ["M9", 177.8, 157.2],
  ["M9", 264.2, 145.2], ["M9", 264.2, 148.2], ["M9", 264.2, 151.2], ["M9", 264.2, 154.2], ["M9", 264.2, 157.2],
  ["M9", 350.6, 145.2], ["M9", 350.6, 148.2], ["M9", 350.6, 151.2], ["M9", 350.6, 154.2], ["M9", 350.6, 157.2],
  ["M9", 437.0, 145.2], ["M9", 437.0, 148.2], ["M9", 437.0, 151.2], ["M9", 437.0, 154.2], ["M9", 437.0, 157.2],
  ["M9", 523.4, 145.2], ["M9", 523.4, 148.2], ["M9", 523.4, 151.2], ["M9", 523.4, 154.2], ["M9", 523.4, 157.2],
  ["M9", 48.2, 188.4], ["M9", 48.2, 191.4], ["M9", 48.2, 194.4], ["M9", 48.2, 197.4], ["M9", 48.2, 200.4],
  ["M9", 134.6, 188.4], ["M9", 134.6, 191.4], ["M9", 134.6, 194.4], ["M9", 134.6, 197.4], ["M9", 134.6, 200.4],
  ["M9", 221.0, 188.4], ["M9", 221.0, 191.4], ["M9", 221.0, 194.4], ["M9", 221.0, 197.4], ["M9", 221.0, 200.4],
  ["M9", 307.4, 188.4], ["M9", 307.4, 191.4], ["M9", 307.4, 194.4], ["M9", 307.4, 197.4], ["M9", 307.4, 200.4],
  ["M9", 5.0, 231.6], ["M9", 5.0, 234.6], ["M9", 5.0, 237.6], ["M9", 5.0, 240.6], ["M9", 5.0, 243.6],
  ["M9", 91.4, 231.6], ["M9", 91.4, 234.6], ["M9", 91.4, 237.6], ["M9", 91.4, 240.6], ["M9", 91.4, 243.6],
  ["M9", 177.8, 231.6], ["M9", 177.8, 234.6], ["M9", 177.8, 237.6], ["M9", 177.8, 240.6], ["M9", 177.8, 243.6],
  ["M9", 264.2, 231.6], ["M9", 264.2, 234.6], ["M9", 264.2, 237.6], ["M9", 264.2, 240.6], ["M9", 264.2, 243.6],
  ["M9", 48.2, 274.8], ["M9", 48.2, 277.8], ["M9", 48.2, 280.8], ["M9", 48.2, 283.8], ["M9", 48.2, 286.8],
  ["M9", 134.6, 274.8], ["M9", 134.6, 277.8], ["M9", 134.6, 280.8], ["M9", 134.6, 283.8], ["M9", 134.6, 286.8],
  ["M9", 221.0, 274.8], ["M9", 221.0, 277.8], ["M9", 221.0, 280.8], ["M9", 221.0, 283.8], ["M9", 221.0, 286.8],
  ["M9", 307.4, 274.8], ["M9", 307.4, 277.8], ["M9", 307.4, 280.8], ["M9", 307.4, 283.8], ["M9", 307.4, 286.8],
  ["M9", 5.0, 318.0], ["M9", 5.0, 321.0], ["M9", 5.0, 324.0], ["M9", 5.0, 327.0],
  ["M9", 91.4, 318.0], ["M9", 91.4, 321.0], ["M9", 91.4, 324.0], ["M9", 91.4, 327.0],
  ["M9", 177.8, 318.0], ["M9", 177.8, 321.0], ["M9", 177.8, 324.0], ["M9", 177.8, 327.0],
  ["M9", 264.2, 318.0], ["M9", 264.2, 321.0], ["M9", 264.2, 324.0], ["M9", 264.2, 327.0],
]
