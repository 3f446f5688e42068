# tdec_top_retry: sign-off configuration of the top level of release 2.5
include = ["signoff/tdec_top_lp.limits.toml", "signoff/tdec_top_1g.modes.toml", "signoff/tdec_top.common.toml"]
design = "build/retry/tdec_top.json"

[files]
synth = "build/retry/top_flow/synth/tdec_top.v"
def = "build/retry/top_flow/final/tdec_top.def"
gds = "build/retry/top_flow/final/tdec_top.gds"

[[macro]]
name = "tdec_chan"
lef = "build/retry/chan_flow/views/tdec_chan.lef"
gds = "build/retry/chan_flow/final/tdec_chan.gds"
lib = { slow = "build/retry/chan_flow/views/tdec_chan_SS.lib", fast = "build/retry/chan_flow/views/tdec_chan_FF.lib", typical = "build/retry/chan_flow/views/tdec_chan_TT.lib" }
report = "build/signoff/tdec_chan_retry/report.json"

# Release 2.5 is laid out anew, in place of the 2.0 and 2.4 blocks, so its ports, pins and outline
# are those of the 2.0 layout.
[frozen]
start = "build/grade/top_flow/final/tdec_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the repaired block is a drop-in for the 2.0 one"
