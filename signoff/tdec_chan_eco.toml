# tdec_chan_eco: sign-off configuration of the partition after the release 1.2 ECO
include = ["signoff/tdec_chan.limits.toml", "signoff/tdec_chan.modes.toml", "signoff/tdec_chan.common.toml"]
design = "build/eco/tdec_chan.json"

[files]
synth = "build/eco/chan/synth/tdec_chan.v"
def = "build/eco/chan/final/tdec_chan.def"
gds = "build/eco/chan/final/tdec_chan.gds"

# The patch goes onto the routed 1.1 partition, after its clock leaf ECO. The router rewires on M1 to
# M6, and the removed gates are those that the stage prints.
[frozen]
start = "build/chan_flow/final/tdec_chan.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M7", "M8", "M9"]
except = [
  "_33071_", "_33074_", "_33075_", "_33076_", "_50971_", "_50972_", "_50973_", "_50974_",
  "_50976_", "_50977_", "_50979_", "_50981_", "_50982_", "_50983_", "_50984_", "_50986_",
  "_51001_", "_51002_", "_51003_", "_51004_", "_51005_", "_51007_", "_51009_", "_51011_",
  "_51014_", "_51015_", "_51017_", "_51236_", "_51237_", "_51238_", "_51239_", "_51240_",
  "_51241_", "_51242_", "_51243_", "_51244_", "_51245_", "_51246_", "_51248_", "_51249_",
  "_51250_", "_51251_", "_51253_", "_51254_", "_51255_", "_51256_", "_51257_", "_51258_",
  "_51259_", "_51260_", "_51261_", "_51262_", "_51263_", "_51264_", "_51265_", "_51266_",
  "_51292_", "_51293_", "_51295_", "_51296_", "_51297_", "_51298_", "_51299_", "_51300_",
  "_51301_", "_51302_", "_51303_", "_51304_", "_51305_", "_51306_", "_51308_", "_51309_",
  "_51310_", "_51311_", "_51312_", "_51313_", "_51315_", "_51316_", "_51317_", "rebuffer2242"
]
reason = "the gates of the old register inputs that the patch leaves without loads are removed"

# Bounds of the patch, derived in its run record: 144 cone gates and up to 16 sizing buffers,
# the 80 gates listed above, and the 440 nets whose pins change with a tenth more for the
# neighbours that the detailed router moves
[[goal]]
figure = "cells_added"
max = 160

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500
