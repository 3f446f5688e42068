# tdec_top flow

TOP_BUILD    := build/top_flow
TOP_CONFIG   := flow/top/config.mk
TOP_THREADS  := 4
TOP_RESULTS  := $(TOP_BUILD)/results/asap7/tdec_top/base
TOP_REPORTS  := $(TOP_BUILD)/reports/asap7/tdec_top/base
TOP_LOGS     := $(TOP_BUILD)/logs/asap7/tdec_top/base
TOP_FINAL    := $(TOP_BUILD)/final

TOP_SOURCES  ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/chan/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC      := constraints/tdec_top.func.sdc
TOP_SDC_SHIFT := constraints/tdec_top.shift.sdc
TOP_MACROS   := fakeram_256x64
TOP_NETLIST  := $(TOP_BUILD)/synth/tdec_top.v
TOP_DEF      := $(TOP_RESULTS)/3_place.def

# Partition views, from the channel's own flow unless given on the command line
TOP_CHAN_VIEWS    ?= build/chan_flow/views
TOP_CHAN_LEF      ?= $(TOP_CHAN_VIEWS)/tdec_chan.lef
TOP_CHAN_LIB      ?= $(TOP_CHAN_VIEWS)/tdec_chan_SS.lib
TOP_CHAN_LIB_FAST ?= $(TOP_CHAN_VIEWS)/tdec_chan_FF.lib
TOP_CHAN_GDS      ?= build/chan_flow/final/tdec_chan.gds
TOP_GDS_ALLOW_EMPTY ?= fakeram.*

# The layout bars the platform's cells, DFFHQx4 (no scan twin) and the clock gates it does not
# place itself; scan flops stay free, so the swapped flops can be sized.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

TOP_LAYOUT_WORDS = DONT_USE_CELLS="$(TOP_DONT_USE)" TOP_CHAN_LEF=$(abspath $(TOP_CHAN_LEF)) \
  TOP_CHAN_LIB=$(abspath $(TOP_CHAN_LIB)) TOP_CHAN_LIB_FAST=$(abspath $(TOP_CHAN_LIB_FAST)) \
  TOP_CHAN_GDS="$(if $(TOP_CHAN_GDS),$(abspath $(TOP_CHAN_GDS)))" TOP_GDS_ALLOW_EMPTY="$(TOP_GDS_ALLOW_EMPTY)"
TOP_VIEWS := $(TOP_CHAN_LEF) $(TOP_CHAN_LIB) $(TOP_CHAN_LIB_FAST)
TOP_FLOORPLAN_HOOKS := $(TOP_CONFIG) $(TOOLS_DIR)/top_layout.mk flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/scan_swap.tcl
TOP_PLACE_HOOKS := flow/top/scan_stitch.tcl flow/top/place_report.tcl
TOP_CTS_HOOKS := flow/top/clock_procs.tcl flow/top/clock_trunk.tcl flow/top/clock_balance.tcl
TOP_ROUTE_HOOKS := $(TOOLS_DIR)/top_route_rules.tcl
TOP_ECO_HOOKS := flow/top/clock_eco.tcl
TOP_FINAL_HOOKS := flow/top/final_setup.tcl flow/top/final_report.tcl flow/top/gds_outline.py

# The GDS writer draws the die as a rectangle on the kit's outline layer, which the top's GDS
# redraws as the L.
TOP_OUTLINE_LAYER := 235/0
TOP_GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

TOP_SIGNOFF_OUT := build/signoff/tdec_top

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-check-floorplan \
  top-early top-early-synth top-flow top-signoff top-signoff-timing top-picture top-stamps

# Write a content stamp, touching it only when the content changes
define top_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

top-stamps:

$(TOP_BUILD)/floorplan.key: top-stamps $(TOP_NETLIST)
	$(call top_stamp,$(TOOL_VERSIONS) $(TOP_THREADS) $(TOP_DONT_USE),$(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOORPLAN_HOOKS) $(TOP_VIEWS))

$(TOP_BUILD)/place.key: top-stamps $(TOP_BUILD)/floorplan.done
	$(call top_stamp,,$(TOP_BUILD)/floorplan.key $(TOP_PLACE_HOOKS))

$(TOP_BUILD)/cts.key: top-stamps $(TOP_BUILD)/place.done
	$(call top_stamp,,$(TOP_BUILD)/place.key $(TOP_CTS_HOOKS))

$(TOP_BUILD)/grt.key: top-stamps $(TOP_BUILD)/cts.done
	$(call top_stamp,,$(TOP_BUILD)/cts.key $(TOP_ROUTE_HOOKS))

$(TOP_BUILD)/route.key: top-stamps $(TOP_BUILD)/grt.done
	$(call top_stamp,,$(TOP_BUILD)/grt.key $(TOP_ECO_HOOKS))

$(TOP_BUILD)/final.key: top-stamps $(TOP_BUILD)/route.done
	$(call top_stamp,$(TOP_CHAN_GDS),$(TOP_BUILD)/route.key $(TOP_FINAL_HOOKS) $(TOP_SDC_SHIFT) $(TOP_CHAN_GDS))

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

$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/floorplan.key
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

$(TOP_BUILD)/place.done: $(TOP_BUILD)/place.key
	@echo "== tdec_top placement"
	$(call layout,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_THREADS),$(TOP_LAYOUT_WORDS) do-place do-3_6_place_repair_timing) \
	  > $(TOP_BUILD)/place.log 2>&1 || { tail -30 $(TOP_BUILD)/place.log; exit 1; }
	@grep -E 'FLW-0512|FLW-0012' $(TOP_BUILD)/place.log
	$(call layout,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_THREADS),$(TOP_LAYOUT_WORDS) run \
	  RUN_SCRIPT=$(abspath flow/top/place_report.tcl)) > $(TOP_BUILD)/place_report.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/place_report.log; exit 1; }
	@head -4 $(TOP_REPORTS)/place_timing.rpt
	@touch $@

# Clock trunk, lane bundles, trees, balance and timing repair at both corners
top-cts: $(TOP_BUILD)/cts.done

$(TOP_BUILD)/cts.done: $(TOP_BUILD)/cts.key
	@echo "== tdec_top clock tree"
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(call layout,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_THREADS),$(TOP_LAYOUT_WORDS) do-cts) \
	  > $(TOP_BUILD)/cts.log 2>&1 || { tail -30 $(TOP_BUILD)/cts.log; exit 1; }
	@grep -E 'FLW-06|CTS-0901|RSZ-0032|^worst slack|^tns' $(TOP_BUILD)/cts.log
	@touch $@

# Global route, judged before the detailed route
top-grt: $(TOP_BUILD)/grt.done

$(TOP_BUILD)/grt.done: $(TOP_BUILD)/grt.key
	@echo "== tdec_top global route"
	$(call layout,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_THREADS),$(TOP_LAYOUT_WORDS) do-5_1_grt) \
	  > $(TOP_BUILD)/grt.log 2>&1 || { tail -30 $(TOP_BUILD)/grt.log; exit 1; }
	@grep -E 'FLW-07|GRT-0096|GRT-0101|overflow|RSZ-0032' $(TOP_BUILD)/grt.log | tail -12
	@touch $@

# Detailed route to M7 and filler cells
top-route: $(TOP_BUILD)/route.done

$(TOP_BUILD)/route.done: $(TOP_BUILD)/route.key
	@echo "== tdec_top detailed route"
	$(call layout,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_THREADS),$(TOP_LAYOUT_WORDS) do-5_2_route do-5_3_fillcell \
	  do-5_route do-5_route.sdc) > $(TOP_BUILD)/route.log 2>&1 || { tail -30 $(TOP_BUILD)/route.log; exit 1; }
	@grep -E 'FLW-063|DRT-0199|violations' $(TOP_BUILD)/route.log | tail -12
	@touch $@

# Final database, DEF, GDS with the partitions merged, and the report
top-final: $(TOP_BUILD)/final.done

$(TOP_BUILD)/final.done: $(TOP_BUILD)/final.key
	@echo "== tdec_top final"
	$(call layout,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_THREADS),$(TOP_LAYOUT_WORDS) do-finish do-gds) \
	  > $(TOP_BUILD)/final.log 2>&1 || { tail -30 $(TOP_BUILD)/final.log; exit 1; }
	@mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/tdec_top.def
	$(TOP_GDS_PYTHON) flow/top/gds_outline.py $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/tdec_top.gds tdec_top \
	  $(TOP_OUTLINE_LAYER) $(wordlist 3,4,$(TOP_OUTLINE))
	$(call layout,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_THREADS),$(TOP_LAYOUT_WORDS) run \
	  RUN_SCRIPT=$(abspath flow/top/final_report.tcl)) > $(TOP_BUILD)/final_report.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/final_report.log; exit 1; }
	@cat $(TOP_REPORTS)/final_summary.rpt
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

# Sign-off on the final layout, whole, and its timing checks alone between layouts
top-signoff: $(TOP_BUILD)/final.done
	signoff run signoff/tdec_top.toml --out $(TOP_SIGNOFF_OUT) -j 8 --record

top-signoff-timing: $(TOP_BUILD)/final.done
	signoff run signoff/tdec_top.toml --only slack,electrical,clocks --out $(TOP_SIGNOFF_OUT)_timing -j 8

# Layout picture for the documents
TOP_PICTURE_FILE ?= runs/top_layout.png

top-picture: $(TOP_BUILD)/final.done flow/top/picture.tcl
	TOP_PICTURE_DEF=$(abspath $(TOP_FINAL)/tdec_top.def) TOP_CHAN_LEF=$(abspath $(TOP_CHAN_LEF)) \
	  TOP_PICTURE=$(abspath $(TOP_PICTURE_FILE)) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/top/picture.tcl
