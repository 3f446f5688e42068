# tdec_chan layout settings of the 1.0 GHz grade with recovered power

include $(dir $(DESIGN_CONFIG))config_1g.mk
