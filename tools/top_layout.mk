# Layout tool options of the top flow

# Bound the skew of the register tree, which the tree builder would otherwise spend on timing.
export TOP_CTS_TOOL_ARGS = -max_skew 15

# Keep the core clock trunk on M6 and M7 and match the lengths of each lane bundle, with the
# router's own per-net rules.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/tools/top_route_rules.tcl
