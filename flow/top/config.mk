# Top layout settings

TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = tdec_top
export DESIGN_NICKNAME = tdec_top
export PLATFORM = asap7

# Constraints and views
# The netlist comes from the project's own synthesis step, and the partition's views from its flow.
export SDC_FILE = $(TOP_ROOT)/constraints/tdec_top.func.sdc
export ADDITIONAL_LEFS = $(abspath $(TOP_CHAN_LEF)) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(abspath $(TOP_CHAN_LIB)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNER = WC

# LVT comes first, so flops, clock buffers, taps and ties are LVT.
export ASAP7_USE_VT = LVT RVT SLVT

# Outline from the partition's size: W = (2a + 24) / 0.6 on the site grid, H = 2b + 12 on the row grid
CHAN_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(TOP_CHAN_LEF))
DIE_WIDTH := $(shell echo $(CHAN_SIZE) | awk '{printf "%.3f", int((2 * $$1 + 24) / 0.6 / 0.054) * 0.054}')
DIE_HEIGHT := $(shell echo $(CHAN_SIZE) | awk '{printf "%.3f", int((2 * $$2 + 12) / 0.27) * 0.27}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)

# Floorplan
export FOOTPRINT_TCL = $(TOP_ROOT)/flow/top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/top/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_ROOT)/flow/top/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/top/scan_stitch.tcl
export SKIP_REPORT_METRICS = 1
