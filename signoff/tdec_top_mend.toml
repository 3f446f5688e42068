# tdec_top_mend: sign-off configuration of the top level of release 2.4
include = ["signoff/tdec_top_lp.limits.toml", "signoff/tdec_top_1g.modes.toml", "signoff/tdec_top.common.toml"]
design = "build/mend/tdec_top.json"

[files]
synth = "build/mend/top_flow/synth/tdec_top.v"
def = "build/mend/top_flow/final/tdec_top.def"
gds = "build/mend/top_flow/final/tdec_top.gds"

[[macro]]
name = "tdec_chan"
lef = "build/mend/chan_flow/views/tdec_chan.lef"
gds = "build/mend/chan_flow/final/tdec_chan.gds"
lib = { slow = "build/mend/chan_flow/views/tdec_chan_SS.lib", fast = "build/mend/chan_flow/views/tdec_chan_FF.lib", typical = "build/mend/chan_flow/views/tdec_chan_TT.lib" }
report = "build/signoff/tdec_chan_mend/report.json"

# Release 2.4 is laid out anew, in place of the 2.0 and 2.3 blocks, so its ports, pins and outline
# are those of the 2.0 layout.
[frozen]
start = "build/grade/top_flow/final/tdec_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the repaired block is a drop-in for the 2.0 one"
