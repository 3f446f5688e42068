# tdec_chan settings from the clock tree on

# Clock tree
# The tree's own hooks repair timing once the SDC has been read against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(CHAN_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(CHAN_FLOW)/cts_post.tcl
export CHAN_SDC_FILE          = $(CHAN_REPO)/constraints/tdec_chan.func.sdc
# SLVT buffers and a long buffer distance keep the tree at six levels, for 230 ps of insertion.
CHAN_CLOCK_BUFFERS = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
include $(CHAN_REPO)/tools/chan_layout.mk
export CTS_ARGS = $(CHAN_TREE_TOOL_ARGS) -apply_ndr none -buf_list {$(CHAN_CLOCK_BUFFERS)} \
  -root_buf BUFx24_ASAP7_75t_SL -distance_between_buffers 120

# The pad at the core_clk root brings the extracted insertion to the budget of 230 ps.
export CHAN_CLOCK_PAD = BUFx6f_ASAP7_75t_L

# Timing repair, in ps
# Hold inside a partition reads a few ps worse in flat timing than alone, so repair keeps 20 ps.
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 100

# Routing
export ROUTING_LAYER_ADJUSTMENT = 0.25
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Finishing
export SKIP_REPORT_METRICS    = 1
