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

# Repair at both corners, each with its own partition view
# The bank has a typical view only, so it stands in both corners under the SDC's 10% derate.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(abspath $(TOP_CHAN_LIB)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(abspath $(TOP_CHAN_LIB_FAST)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# LVT comes first, so flops, clock buffers, taps and ties are LVT.
export ASAP7_USE_VT = LVT RVT SLVT

# Outline from the partition's size: W = (2a + 24) / 0.6 on the site grid, H = 2b + 12 on the row grid
CHAN_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(TOP_CHAN_LEF))
DIE_WIDTH := $(shell echo $(CHAN_SIZE) | awk '{printf "%.3f", int((2 * $$1 + 24) / 0.6 / 0.054) * 0.054}')
DIE_HEIGHT := $(shell echo $(CHAN_SIZE) | awk '{printf "%.3f", int((2 * $$2 + 12) / 0.27) * 0.27}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)

# Inset the core by one row height, a whole number of sites, on every side. A cell's gate cut reaches
# 22 nm past its row and the rail vias 23 nm, so rows on the die edge would put shapes outside it.
TOP_CORE_INSET := 0.27
export CORE_AREA = $(TOP_CORE_INSET) $(TOP_CORE_INSET) \
  $(shell echo $(DIE_WIDTH) $(TOP_CORE_INSET) | awk '{printf "%.3f", $$1 - $$2}') \
  $(shell echo $(DIE_HEIGHT) $(TOP_CORE_INSET) | awk '{printf "%.3f", $$1 - $$2}')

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
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Clock structure
# The trunk, lane bundles and taps are built before the tree, and the timing repair follows the
# second reading of the SDC, since port budgets count from the built tree.
export TOP_SDC_FILE = $(TOP_ROOT)/constraints/tdec_top.func.sdc
export PRE_CTS_TCL = $(TOP_ROOT)/flow/top/clock_trunk.tcl
export POST_CTS_TCL = $(TOP_ROOT)/flow/top/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MIN_CLK_ROUTING_LAYER = M5

# Routing
# The clock branches are retuned once routed, because the extracted trunk differs from the
# placement and global route estimates by up to 60 ps.
export POST_DETAIL_ROUTE_TCL = $(TOP_ROOT)/flow/top/clock_eco.tcl

# Options and rules of the layout tool's own
include $(TOP_ROOT)/tools/top_layout.mk

# Final
# The platform gives M8 and M9 no resistance, which stops the final drop analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_ROOT)/flow/top/final_setup.tcl
export ADDITIONAL_GDS = $(TOP_CHAN_GDS)
export GDS_ALLOW_EMPTY = $(TOP_GDS_ALLOW_EMPTY)
