# tdec_top_1g: sign-off configuration of the top level at the 1.0 GHz grade
include = ["signoff/tdec_top_1g.limits.toml", "signoff/tdec_top_1g.modes.toml", "signoff/tdec_top.common.toml"]
design = "build/grade/tdec_top.json"

[files]
synth = "build/grade/top_flow/synth/tdec_top.v"
def = "build/grade/top_flow/final/tdec_top.def"
gds = "build/grade/top_flow/final/tdec_top.gds"

[[macro]]
name = "tdec_chan"
lef = "build/grade/chan_flow/views/tdec_chan.lef"
gds = "build/grade/chan_flow/final/tdec_chan.gds"
lib = { slow = "build/grade/chan_flow/views/tdec_chan_SS.lib", fast = "build/grade/chan_flow/views/tdec_chan_FF.lib", typical = "build/grade/chan_flow/views/tdec_chan_TT.lib" }
report = "build/signoff/tdec_chan_1g/report.json"

# The grade replaces the 850 MHz block in place, so its ports, pins and outline are those of the
# release 1.2 layout.
[frozen]
start = "build/eco/top/final/tdec_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.0 GHz block is a drop-in for the 850 MHz one"
