# tdec_chan layout settings of release 2.4, those of 2.2 with the scan enable budget

include $(dir $(DESIGN_CONFIG))config_lp.mk
export SDC_FILE      = $(CHAN_REPO)/constraints/tdec_chan_mend.func.sdc
export CHAN_SDC_FILE = $(CHAN_REPO)/constraints/tdec_chan_mend.func.sdc
