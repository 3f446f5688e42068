# tdec_top: sign-off configuration of the top level
include = ["signoff/tdec_top.limits.toml", "signoff/tdec_top.modes.toml", "signoff/tdec_top.common.toml"]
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
