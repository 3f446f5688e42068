# Layout tool options of the channel flow

# Bound the skew of the tree, which the tree builder would otherwise spend on timing, and let
# no tree wait for another one to spare hold buffers.
CHAN_TREE_TOOL_ARGS = -max_skew 15 -no_tree_balance
