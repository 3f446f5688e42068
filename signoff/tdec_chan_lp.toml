# tdec_chan_lp: sign-off configuration of the partition at the 1.0 GHz grade with recovered power
include = ["signoff/tdec_chan_lp.limits.toml", "signoff/tdec_chan_1g.modes.toml", "signoff/tdec_chan.common.toml"]
design = "build/power/tdec_chan.json"

[files]
synth = "build/power/chan_flow/synth/tdec_chan.v"
def = "build/power/chan_flow/final/tdec_chan.def"
gds = "build/power/chan_flow/final/tdec_chan.gds"

# Release 2.2 is laid out anew, in place of the 2.0 partition, so its ports, pins and outline are
# those of the 2.0 layout.
[frozen]
start = "build/grade/chan_flow/final/tdec_chan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the power-recovered partition is a drop-in for the 2.0 one"
