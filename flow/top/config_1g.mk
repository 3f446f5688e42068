# tdec_top layout settings of the 1.0 GHz grade

include $(dir $(DESIGN_CONFIG))config.mk

# Constraints at 1.0 GHz
export SDC_FILE     = $(TOP_ROOT)/constraints/tdec_top_1g.func.sdc
export TOP_SDC_FILE = $(TOP_ROOT)/constraints/tdec_top_1g.func.sdc

# Spare cells for metal-only fixes, about 1% of the final cells, after global placement
export POST_RESIZE_TCL = $(TOP_ROOT)/flow/spares.tcl
export SPARE_CLUSTERS  = 28
# A margin of 16 um keeps them out of the 12 um channel between the rows, where lane 1 runs.
export SPARE_MARGIN    = 16
