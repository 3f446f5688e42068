# tdec_chan_1g: sign-off configuration of the partition at the 1.0 GHz grade
include = ["signoff/tdec_chan_1g.limits.toml", "signoff/tdec_chan_1g.modes.toml", "signoff/tdec_chan.common.toml"]
design = "build/grade/tdec_chan.json"

[files]
synth = "build/grade/chan_flow/synth/tdec_chan.v"
def = "build/grade/chan_flow/final/tdec_chan.def"
gds = "build/grade/chan_flow/final/tdec_chan.gds"

# The grade replaces the 850 MHz partition in place, so its ports, pins and outline are those of
# the release 1.2 layout.
[frozen]
start = "build/eco/chan/final/tdec_chan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.0 GHz partition is a drop-in for the 850 MHz one"
