# tdec_chan_mend: sign-off configuration of the partition of release 2.4
include = ["signoff/tdec_chan_lp.limits.toml", "signoff/tdec_chan_mend.modes.toml", "signoff/tdec_chan.common.toml"]
design = "build/mend/tdec_chan.json"

[files]
synth = "build/mend/chan_flow/synth/tdec_chan.v"
def = "build/mend/chan_flow/final/tdec_chan.def"
gds = "build/mend/chan_flow/final/tdec_chan.gds"

# Release 2.4 is laid out anew, in place of the 2.0 and 2.3 partitions, so its ports, pins and
# outline are those of the 2.0 layout.
[frozen]
start = "build/grade/chan_flow/final/tdec_chan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the repaired partition is a drop-in for the 2.0 one"
