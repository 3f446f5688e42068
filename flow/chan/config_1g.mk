# tdec_chan layout settings of the 1.0 GHz grade

include $(dir $(DESIGN_CONFIG))config.mk

# Constraints at 1.0 GHz
export SDC_FILE      = $(CHAN_REPO)/constraints/tdec_chan_1g.func.sdc
export CHAN_SDC_FILE = $(CHAN_REPO)/constraints/tdec_chan_1g.func.sdc

# Spare cells for metal-only fixes, about 1% of the final cells, after global placement
export POST_RESIZE_TCL = $(CHAN_REPO)/flow/spares.tcl
export SPARE_CLUSTERS  = 24
# A margin of 10 um keeps them off the SRAMs' pin edges and halos.
export SPARE_MARGIN    = 10
