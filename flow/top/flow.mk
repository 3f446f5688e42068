# tdec_top flow through placement

TOP_BUILD    := build/top_flow
TOP_CONFIG   := flow/top/config.mk
TOP_THREADS  := 4
TOP_RESULTS  := $(TOP_BUILD)/results/asap7/tdec_top/base
TOP_REPORTS  := $(TOP_BUILD)/reports/asap7/tdec_top/base

TOP_SOURCES  ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/chan/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC      := constraints/tdec_top.func.sdc
TOP_MACROS   := fakeram_256x64
TOP_NETLIST  := $(TOP_BUILD)/synth/tdec_top.v
TOP_DEF      := $(TOP_RESULTS)/3_place.def

# Partition views, from the channel's own flow unless given on the command line
TOP_CHAN_LEF ?= build/chan_flow/views/tdec_chan.lef
TOP_CHAN_LIB ?= build/chan_flow/views/tdec_chan_SS.lib

# The layout bars the platform's cells, DFFHQx4 (no scan twin) and the clock gates it does not
# place itself; scan flops stay free, so the swapped flops can be sized.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

TOP_LAYOUT_WORDS = DONT_USE_CELLS="$(TOP_DONT_USE)" TOP_CHAN_LEF=$(abspath $(TOP_CHAN_LEF)) \
  TOP_CHAN_LIB=$(abspath $(TOP_CHAN_LIB))
TOP_FLOORPLAN_HOOKS := $(TOP_CONFIG) flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/scan_swap.tcl
TOP_PLACE_HOOKS := flow/top/scan_stitch.tcl flow/top/place_report.tcl

.PHONY: top-synth top-floorplan top-place top-check-floorplan top-early top-early-synth top-flow

# Synthesis, with the partitions as black boxes
top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_SOURCES) $(TOP_SDC) $(TOOLS_DIR)/top_synth.tcl $(wildcard $(TOP_CHAN_LIB))
	@echo "== tdec_top synthesis"
	@mkdir -p $(@D)
	SYNTH_TOP=tdec_top SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_SDC=$(TOP_SDC) SYNTH_MACROS="$(TOP_MACROS)" \
	  SYNTH_BLACKBOXES=tdec_chan SYNTH_PARTITION_LIBS="$(wildcard $(TOP_CHAN_LIB))" SYNTH_OUT=$(@D) \
	  SYNTH_THREADS=$(TOP_THREADS) SYNTH_LIB_DIR=$(ASAP7_LIB_DIR) \
	  $(SYNTH_TOOL) $(TOOLS_DIR)/top_synth.tcl > $(TOP_BUILD)/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/results.txt

# Floorplan: outline, notch, partitions, banks, pins, scan flops, taps and power grid
top-floorplan: $(TOP_BUILD)/floorplan.done

$(TOP_BUILD)/floorplan.done: $(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOORPLAN_HOOKS) $(TOP_CHAN_LEF) $(TOP_CHAN_LIB)
	@echo "== tdec_top floorplan"
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call layout,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_THREADS),$(TOP_LAYOUT_WORDS) do-1_synth do-floorplan) \
	  > $(TOP_BUILD)/floorplan.log 2>&1 || { tail -30 $(TOP_BUILD)/floorplan.log; exit 1; }
	@grep -E 'FLW-052|die |notch |rows ' $(TOP_BUILD)/floorplan.log
	@touch $@

# Placement: global placement, scan stitching, repair, detailed placement and timing repair, then the SS report and DEF
top-place: $(TOP_BUILD)/place.done

$(TOP_BUILD)/place.done: $(TOP_BUILD)/floorplan.done $(TOP_PLACE_HOOKS)
	@echo "== tdec_top placement"
	$(call layout,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_THREADS),$(TOP_LAYOUT_WORDS) do-place do-3_6_place_repair_timing) \
	  > $(TOP_BUILD)/place.log 2>&1 || { tail -30 $(TOP_BUILD)/place.log; exit 1; }
	@grep -E 'FLW-0512|FLW-0012' $(TOP_BUILD)/place.log
	$(call layout,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_THREADS),$(TOP_LAYOUT_WORDS) run \
	  RUN_SCRIPT=$(abspath flow/top/place_report.tcl)) > $(TOP_BUILD)/place_report.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/place_report.log; exit 1; }
	@head -4 $(TOP_REPORTS)/place_timing.rpt
	@touch $@

# Floorplan check on the placed DEF
top-check-floorplan: $(TOP_BUILD)/place.done flow/top/check_floorplan.tcl
	@echo "== tdec_top floorplan check"
	TOP_CHECK_DEF=$(TOP_DEF) TOP_CHAN_LEF=$(TOP_CHAN_LEF) $(call layout_script,flow/top/check_floorplan.tcl,1)

# Early sign-off on the placed DEF, or on the netlist where the partitions are not placed yet
top-early: $(TOP_BUILD)/place.done
	signoff run signoff/tdec_top.toml --early $(TOP_DEF)

top-early-synth: $(TOP_NETLIST)
	signoff run signoff/tdec_top.toml --early $(TOP_NETLIST)

top-flow: top-check-floorplan top-early
