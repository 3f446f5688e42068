# tdec_chan_fix: sign-off configuration of the partition of release 2.3, the repaired 2.2 RTL
include = ["signoff/tdec_chan_lp.limits.toml", "signoff/tdec_chan_1g.modes.toml", "signoff/tdec_chan.common.toml"]
design = "build/fix/tdec_chan.json"

[files]
synth = "build/fix/chan_flow/synth/tdec_chan.v"
def = "build/fix/chan_flow/final/tdec_chan.def"
gds = "build/fix/chan_flow/final/tdec_chan.gds"

# Release 2.3 is laid out anew, in place of the 2.0 and 2.2 partitions, so its ports, pins and
# outline are those of the 2.0 layout.
[frozen]
start = "build/grade/chan_flow/final/tdec_chan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the repaired partition is a drop-in for the 2.0 one"
