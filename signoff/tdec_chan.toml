# tdec_chan: sign-off configuration of the channel partition
include = ["signoff/tdec_chan.limits.toml", "signoff/tdec_chan.modes.toml", "signoff/tdec_chan.common.toml"]
design = "designs/tdec_chan.json"

[files]
synth = "build/chan_flow/synth/tdec_chan.v"
def = "build/chan_flow/final/tdec_chan.def"
gds = "build/chan_flow/final/tdec_chan.gds"
