# tdec_top_eco: sign-off configuration of the top with the release 1.2 partition
include = ["signoff/tdec_top.limits.toml", "signoff/tdec_top.modes.toml", "signoff/tdec_top.common.toml"]
design = "build/eco/tdec_top.json"

[files]
synth = "build/top_flow/synth/tdec_top.v"
def = "build/eco/top/final/tdec_top.def"
gds = "build/eco/top/final/tdec_top.gds"

[[macro]]
name = "tdec_chan"
lef = "build/eco/chan/views/tdec_chan.lef"
gds = "build/eco/chan/final/tdec_chan.gds"
lib = { slow = "build/eco/chan/views/tdec_chan_SS.lib", fast = "build/eco/chan/views/tdec_chan_FF.lib", typical = "build/eco/chan/views/tdec_chan_TT.lib" }
report = "build/signoff/tdec_chan_eco/report.json"

# Only the partition's views change: the top's own layout is its 1.1 final layout
[frozen]
start = "build/top_flow/final/tdec_top.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
reason = "the top's layout is unchanged"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
