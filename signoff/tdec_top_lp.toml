# tdec_top_lp: sign-off configuration of the top level at the 1.0 GHz grade with recovered power
include = ["signoff/tdec_top_lp.limits.toml", "signoff/tdec_top_1g.modes.toml", "signoff/tdec_top.common.toml"]
design = "build/power/tdec_top.json"

[files]
synth = "build/power/top_flow/synth/tdec_top.v"
def = "build/power/top_flow/final/tdec_top.def"
gds = "build/power/top_flow/final/tdec_top.gds"

[[macro]]
name = "tdec_chan"
lef = "build/power/chan_flow/views/tdec_chan.lef"
gds = "build/power/chan_flow/final/tdec_chan.gds"
lib = { slow = "build/power/chan_flow/views/tdec_chan_SS.lib", fast = "build/power/chan_flow/views/tdec_chan_FF.lib", typical = "build/power/chan_flow/views/tdec_chan_TT.lib" }
report = "build/signoff/tdec_chan_lp/report.json"

# Release 2.2 is laid out anew, in place of the 2.0 block, so its ports, pins and outline are those
# of the 2.0 layout.
[frozen]
start = "build/grade/top_flow/final/tdec_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the power-recovered block is a drop-in for the 2.0 one"
