# tdec_chan_retry: sign-off configuration of the partition of release 2.5
include = ["signoff/tdec_chan_lp.limits.toml", "signoff/tdec_chan_mend.modes.toml", "signoff/tdec_chan.common.toml"]
design = "build/retry/tdec_chan.json"

[files]
synth = "build/retry/chan_flow/synth/tdec_chan.v"
def = "build/retry/chan_flow/final/tdec_chan.def"
gds = "build/retry/chan_flow/final/tdec_chan.gds"

# Release 2.5 is laid out anew, in place of the 2.0 and 2.4 partitions, so its ports, pins and
# outline are those of the 2.0 layout.
[frozen]
start = "build/grade/chan_flow/final/tdec_chan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the repaired partition is a drop-in for the 2.0 one"
