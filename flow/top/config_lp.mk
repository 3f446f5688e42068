# tdec_top layout settings of the 1.0 GHz grade with recovered power

include $(dir $(DESIGN_CONFIG))config_1g.mk

# Clock structure
# Each clock gate's output gets a tree of its own, and the gates are hung on the register tree
# where their registers meet the others.
export PRE_CTS_TCL  = $(TOP_ROOT)/flow/top/clock_gates.tcl
export POST_CTS_TCL = $(TOP_ROOT)/flow/top/gate_balance.tcl
