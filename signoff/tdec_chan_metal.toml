# tdec_chan_metal: sign-off configuration of the partition after the release 2.1 metal-only ECO
include = ["signoff/tdec_chan_1g.limits.toml", "signoff/tdec_chan_1g.modes.toml", "signoff/tdec_chan.common.toml"]
design = "build/metal/tdec_chan.json"

[files]
synth = "build/metal/chan_synth/tdec_chan.v"
def = "build/metal/chan/final/tdec_chan.def"
gds = "build/metal/chan/final/tdec_chan.gds"

# Spare gates are rewired on the routed 2.0 partition, after its clock gate ECO. Only wiring on M1
# to M6 changes, for the nets that the ECO record lists.
[frozen]
start = "build/grade/chan_flow/final/tdec_chan.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M7", "M8", "M9"]
reason = "a metal-only change of the 2.0 partition"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 10 spares' inputs, outputs and loads, and the ties of their 6 clusters, as the ECO record counts them
[[goal]]
figure = "nets_rerouted"
max = 32
