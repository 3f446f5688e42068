# tdec_top_metal: sign-off configuration of the top after the release 2.1 metal-only ECO
include = ["signoff/tdec_top_1g.limits.toml", "signoff/tdec_top_1g.modes.toml", "signoff/tdec_top.common.toml"]
design = "build/metal/tdec_top.json"

[files]
synth = "build/metal/top_synth/synth/tdec_top.v"
def = "build/metal/top/final/tdec_top.def"
gds = "build/metal/top/final/tdec_top.gds"

[[macro]]
name = "tdec_chan"
lef = "build/metal/chan/views/tdec_chan.lef"
gds = "build/metal/chan/final/tdec_chan.gds"
lib = { slow = "build/metal/chan/views/tdec_chan_SS.lib", fast = "build/metal/chan/views/tdec_chan_FF.lib", typical = "build/metal/chan/views/tdec_chan_TT.lib" }
report = "build/signoff/tdec_chan_metal/report.json"

# Two spare gates are rewired on the routed 2.0 top. Only wiring on M1 to M7 changes, for the
# 5 nets that the ECO record lists.
[frozen]
start = "build/grade/top_flow/final/tdec_top.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "a metal-only change of the 2.0 top"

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

[[goal]]
figure = "nets_rerouted"
max = 5
