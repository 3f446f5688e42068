# tdec_chan layout settings

CHAN_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
CHAN_REPO := $(abspath $(CHAN_FLOW)/../..)

export DESIGN_NAME     = tdec_chan
export DESIGN_NICKNAME = tdec_chan
export PLATFORM        = asap7

# Libraries
# LVT comes first, so flops, clock buffers, taps and ties are LVT.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The netlist comes from the project's own synthesis step.
export SDC_FILE        = $(CHAN_REPO)/constraints/tdec_chan.func.sdc

# Floorplan
# A core of 160.2 x 160.1 um (2,966 sites by 593 rows) holds at 54% the SRAMs (8,730 um2), the
# cells after the scan swap (5,051 um2) and the taps (76 um2).
export DIE_AREA        = 0 0 162.324 162.27
export CORE_AREA       = 1.08 1.08 161.244 161.19
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2
export MACRO_PLACEMENT_TCL   = $(CHAN_FLOW)/macros.tcl
export IO_CONSTRAINTS        = $(CHAN_FLOW)/pins.tcl
export PDN_TCL               = $(CHAN_FLOW)/pdn.tcl
export PRE_FLOORPLAN_TCL     = $(CHAN_FLOW)/dont_use.tcl
export POST_FLOORPLAN_TCL    = $(CHAN_FLOW)/scan_swap.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CHAN_FLOW)/scan_stitch.tcl
export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT       = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(CHAN_FLOW)/dont_use.tcl

# Clock tree, routing and finishing
include $(CHAN_FLOW)/route.mk
