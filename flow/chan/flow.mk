# tdec_chan flow

CHAN_BUILD    := build/chan_flow
CHAN_CONFIG   := flow/chan/config.mk
CHAN_THREADS  := 4
CHAN_RESULTS  := $(CHAN_BUILD)/results/asap7/tdec_chan/base
CHAN_REPORTS  := $(CHAN_BUILD)/reports/asap7/tdec_chan/base

CHAN_SOURCES  ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/chan/*.sv))
CHAN_SDC      := constraints/tdec_chan.func.sdc
CHAN_MACROS   := fakeram_256x128 fakeram7_64x256
CHAN_NETLIST  := $(CHAN_BUILD)/synth/tdec_chan.v
CHAN_PLACED   := $(CHAN_BUILD)/placed

# The layout bars the platform's cells, DFFHQx4 (no scan twin), clock gates other than those of
# the RTL, and flops of other Vts than LVT. LVT scan flops stay free, so the swapped flops can be
# sized.
CHAN_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* \
  *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL

CHAN_LAYOUT_HOOKS := $(CHAN_CONFIG) flow/chan/dont_use.tcl flow/chan/macros.tcl flow/chan/pins.tcl \
  flow/chan/pdn.tcl flow/chan/scan_swap.tcl
CHAN_PLACE_HOOKS  := $(CHAN_CONFIG) flow/chan/scan_stitch.tcl flow/chan/export.tcl

.PHONY: chan-synth chan-floorplan chan-place chan-check-floorplan chan-equiv chan-flow chan-stamps \
  chan-cts chan-grt chan-route chan-final chan-eco chan-views chan-picture chan-signoff chan-slack

# Write a content stamp, touching it only when the content changes
define chan_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

chan-stamps:

$(CHAN_BUILD)/synth.key: chan-stamps
	$(call chan_stamp,$(TOOL_VERSIONS) $(CHAN_SOURCES),$(CHAN_SOURCES) $(CHAN_SDC) $(TOOLS_DIR)/synth.tcl)

$(CHAN_BUILD)/floorplan.key: chan-stamps $(CHAN_NETLIST)
	$(call chan_stamp,$(TOOL_VERSIONS) $(CHAN_THREADS) $(CHAN_DONT_USE),$(CHAN_NETLIST) $(CHAN_SDC) $(CHAN_LAYOUT_HOOKS))

$(CHAN_BUILD)/place.key: chan-stamps $(CHAN_BUILD)/floorplan.done
	$(call chan_stamp,$(CHAN_THREADS),$(CHAN_BUILD)/floorplan.key $(CHAN_PLACE_HOOKS))

$(CHAN_BUILD)/check.key: chan-stamps $(CHAN_BUILD)/place.done
	$(call chan_stamp,,$(CHAN_BUILD)/place.key flow/chan/check_floorplan.tcl)

$(CHAN_BUILD)/equiv.key: chan-stamps $(CHAN_BUILD)/place.done
	$(call chan_stamp,$(TOOL_VERSIONS) $(CHAN_SOURCES),$(CHAN_SOURCES) $(CHAN_BUILD)/place.key $(TOOLS_DIR)/equivalence.sh $(TOOLS_DIR)/equivalence_job.yaml.in)

# Synthesis
chan-synth: $(CHAN_NETLIST)

$(CHAN_NETLIST): $(CHAN_BUILD)/synth.key
	@echo "== tdec_chan synthesis"
	$(call synthesize,tdec_chan,$(CHAN_SOURCES),$(CHAN_SDC),$(CHAN_MACROS),$(CHAN_BUILD)/synth,$(CHAN_THREADS)) \
	  > $(CHAN_BUILD)/synth.log 2>&1 || { tail -20 $(CHAN_BUILD)/synth.log; exit 1; }
	@cat $(CHAN_BUILD)/synth/counts.txt
	@grep -E '^(area|worst slack)' $(CHAN_BUILD)/synth/results.txt
	@touch $@

# Floorplan, from the netlist: outline, macros, pins, scan flops, taps and power grid
chan-floorplan: $(CHAN_BUILD)/floorplan.done

$(CHAN_BUILD)/floorplan.done: $(CHAN_BUILD)/floorplan.key
	@echo "== tdec_chan floorplan"
	@mkdir -p $(CHAN_RESULTS)
	cp $(CHAN_NETLIST) $(CHAN_RESULTS)/1_2_yosys.v
	cp $(CHAN_SDC) $(CHAN_RESULTS)/1_2_yosys.sdc
	$(call layout,$(CHAN_CONFIG),$(CHAN_BUILD),$(CHAN_THREADS),DONT_USE_CELLS="$(CHAN_DONT_USE)" do-1_synth do-floorplan)
	@touch $@

# Placement, from the floorplan: scan stitching, global and detailed placement, timing repair
chan-place: $(CHAN_BUILD)/place.done

$(CHAN_BUILD)/place.done: $(CHAN_BUILD)/place.key
	@echo "== tdec_chan placement"
	$(call layout,$(CHAN_CONFIG),$(CHAN_BUILD),$(CHAN_THREADS),DONT_USE_CELLS="$(CHAN_DONT_USE)" do-place do-3_6_place_repair_timing)
	@mkdir -p $(CHAN_PLACED)
	CHAN_DB=$(CHAN_RESULTS)/3_6_place_repair_timing.odb CHAN_SDC=$(CHAN_RESULTS)/3_place.sdc CHAN_OUT=$(CHAN_PLACED) \
	  CHAN_REPORTS=$(CHAN_REPORTS) $(call layout_script,flow/chan/export.tcl,$(CHAN_THREADS))
	@touch $@

# Floorplan check on the placed DEF
chan-check-floorplan: $(CHAN_BUILD)/check.done

$(CHAN_BUILD)/check.done: $(CHAN_BUILD)/check.key
	@echo "== tdec_chan floorplan check"
	CHAN_DEF=$(CHAN_PLACED)/tdec_chan.def $(call layout_script,flow/chan/check_floorplan.tcl,1)
	@touch $@

# Equivalence of the placed netlist with the RTL
chan-equiv: $(CHAN_BUILD)/equiv.done

$(CHAN_BUILD)/equiv.done: $(CHAN_BUILD)/equiv.key
	@echo "== tdec_chan equivalence"
	$(call equivalence,tdec_chan,$(CHAN_SOURCES),$(CHAN_PLACED)/tdec_chan.v,$(CHAN_MACROS),core_clk rx_clk scan_clk,$(CHAN_BUILD)/synth/stages,$(CHAN_BUILD)/equiv,$(CHAN_THREADS))
	@touch $@

chan-flow: chan-check-floorplan chan-equiv

# Clock tree, routing and hand-off, each from the saved database of the stage before
CHAN_FINAL    := $(CHAN_BUILD)/final
CHAN_VIEWS    := $(CHAN_BUILD)/views
CHAN_LAYOUT_WORDS = DONT_USE_CELLS="$(CHAN_DONT_USE)"

$(CHAN_BUILD)/cts.key: chan-stamps $(CHAN_BUILD)/place.done
	$(call chan_stamp,$(CHAN_THREADS),$(CHAN_BUILD)/place.key flow/chan/route.mk $(TOOLS_DIR)/chan_layout.mk \
	  flow/chan/cts_pre.tcl flow/chan/cts_post.tcl)

$(CHAN_BUILD)/grt.key: chan-stamps $(CHAN_BUILD)/cts.done
	$(call chan_stamp,$(CHAN_THREADS),$(CHAN_BUILD)/cts.key flow/chan/route.mk)

$(CHAN_BUILD)/route.key: chan-stamps $(CHAN_BUILD)/grt.done
	$(call chan_stamp,$(CHAN_THREADS),$(CHAN_BUILD)/grt.key)

$(CHAN_BUILD)/final.key: chan-stamps $(CHAN_BUILD)/route.done
	$(call chan_stamp,,$(CHAN_BUILD)/route.key flow/chan/final.tcl)

# Clock gates that the ECO upsizes, as pairs of gate and master; none in release 1.2
CHAN_GATE_SIZES ?=

$(CHAN_BUILD)/eco.key: chan-stamps $(CHAN_BUILD)/final.done
	$(call chan_stamp,$(CHAN_THREADS) $(CHAN_GATE_SIZES),$(CHAN_BUILD)/final.key flow/chan/eco.tcl)

$(CHAN_BUILD)/views.key: chan-stamps $(CHAN_BUILD)/eco.done
	$(call chan_stamp,$(TOOL_VERSIONS),$(CHAN_BUILD)/eco.key $(CHAN_SDC) flow/chan/views.tcl)

# Clock tree, with the SDC read again against it and timing repaired at both corners
chan-cts: $(CHAN_BUILD)/cts.done

$(CHAN_BUILD)/cts.done: $(CHAN_BUILD)/cts.key
	@echo "== tdec_chan clock tree"
	cp $(CHAN_RESULTS)/3_6_place_repair_timing.odb $(CHAN_RESULTS)/3_place.odb
	$(call layout,$(CHAN_CONFIG),$(CHAN_BUILD),$(CHAN_THREADS),$(CHAN_LAYOUT_WORDS) do-cts)
	CHAN_DB=$(CHAN_RESULTS)/4_cts.odb CHAN_STAGE=cts CHAN_REPORTS=$(CHAN_REPORTS) CHAN_SDC=$(CHAN_SDC) \
	  $(call layout_script,flow/chan/clock_report.tcl,$(CHAN_THREADS))
	@touch $@

# Global route, with repair on its parasitics
chan-grt: $(CHAN_BUILD)/grt.done

$(CHAN_BUILD)/grt.done: $(CHAN_BUILD)/grt.key
	@echo "== tdec_chan global route"
	$(call layout,$(CHAN_CONFIG),$(CHAN_BUILD),$(CHAN_THREADS),$(CHAN_LAYOUT_WORDS) do-grt)
	@grep -E "overflow|Total wirelength" $(CHAN_BUILD)/logs/asap7/tdec_chan/base/5_1_grt.log | tail -4
	@touch $@

# Detailed route on M1 to M6 and filler cells
chan-route: $(CHAN_BUILD)/route.done

$(CHAN_BUILD)/route.done: $(CHAN_BUILD)/route.key
	@echo "== tdec_chan detailed route"
	$(call layout,$(CHAN_CONFIG),$(CHAN_BUILD),$(CHAN_THREADS),$(CHAN_LAYOUT_WORDS) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@touch $@

# Final database, DEF, netlist and GDS
chan-final: $(CHAN_BUILD)/final.done

$(CHAN_BUILD)/final.done: $(CHAN_BUILD)/final.key
	@echo "== tdec_chan final database and GDS"
	$(call layout,$(CHAN_CONFIG),$(CHAN_BUILD),$(CHAN_THREADS),$(CHAN_LAYOUT_WORDS) \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	@mkdir -p $(CHAN_FINAL)
	CHAN_DB=$(CHAN_RESULTS)/6_final.odb CHAN_OUT=$(CHAN_FINAL) CHAN_REPORTS=$(CHAN_REPORTS) CHAN_SDC=$(CHAN_SDC) \
	  $(call layout_script,flow/chan/final.tcl,$(CHAN_THREADS))
	cp $(CHAN_RESULTS)/6_final.gds $(CHAN_FINAL)/tdec_chan.gds
	CHAN_DB=$(CHAN_RESULTS)/6_final.odb CHAN_STAGE=final CHAN_REPORTS=$(CHAN_REPORTS) CHAN_SDC=$(CHAN_SDC) \
	  $(call layout_script,flow/chan/clock_report.tcl,$(CHAN_THREADS))
	@touch $@

# Clock leaf ECO on the routed database, then the final database, DEF, netlist and GDS again
# The ECO starts from 6_1_fill.odb, which chan-final leaves as it is, so that a rerun never edits
# its own output. It writes 6_final.odb and 6_final.def in place of the stock report's.
chan-eco: $(CHAN_BUILD)/eco.done

$(CHAN_BUILD)/eco.done: $(CHAN_BUILD)/eco.key
	@echo "== tdec_chan clock leaf ECO"
	CHAN_DB=$(CHAN_RESULTS)/6_1_fill.odb CHAN_OUT_DB=$(CHAN_RESULTS)/6_final.odb CHAN_OUT_DEF=$(CHAN_RESULTS)/6_final.def \
	  CHAN_GATE_SIZES="$(CHAN_GATE_SIZES)" \
	  CHAN_REPORTS=$(CHAN_REPORTS) $(call layout_script,flow/chan/eco.tcl,$(CHAN_THREADS)) \
	  > $(CHAN_BUILD)/eco.log 2>&1 || { tail -20 $(CHAN_BUILD)/eco.log; exit 1; }
	@grep -E "^(Leaf|Parent|Placed|Gate|Legalization|Router check)" $(CHAN_BUILD)/eco.log
	$(call layout,$(CHAN_CONFIG),$(CHAN_BUILD),$(CHAN_THREADS),$(CHAN_LAYOUT_WORDS) do-gds)
	CHAN_DB=$(CHAN_RESULTS)/6_final.odb CHAN_OUT=$(CHAN_FINAL) CHAN_REPORTS=$(CHAN_REPORTS) CHAN_SDC=$(CHAN_SDC) \
	  $(call layout_script,flow/chan/final.tcl,$(CHAN_THREADS))
	cp $(CHAN_RESULTS)/6_final.gds $(CHAN_FINAL)/tdec_chan.gds
	CHAN_DB=$(CHAN_RESULTS)/6_final.odb CHAN_STAGE=final CHAN_REPORTS=$(CHAN_REPORTS) CHAN_SDC=$(CHAN_SDC) \
	  $(call layout_script,flow/chan/clock_report.tcl,$(CHAN_THREADS))
	@touch $@

# Hand-off views for the top, one session a corner
chan-views: $(CHAN_BUILD)/views.done

$(CHAN_BUILD)/views.done: $(CHAN_BUILD)/views.key
	@echo "== tdec_chan views"
	@mkdir -p $(CHAN_VIEWS)
	grep -v set_driving_cell $(CHAN_SDC) > $(CHAN_VIEWS)/tdec_chan.view.sdc
	for corner in SS TT FF; do \
	  CHAN_DB=$(CHAN_RESULTS)/6_final.odb CHAN_CORNER=$$corner CHAN_VIEW_SDC=$(CHAN_VIEWS)/tdec_chan.view.sdc \
	    CHAN_OUT=$(CHAN_VIEWS) $(call layout_script,flow/chan/views.tcl,$(CHAN_THREADS)) \
	    > $(CHAN_BUILD)/views_$$corner.log 2>&1 || { tail -20 $(CHAN_BUILD)/views_$$corner.log; exit 1; }; \
	  echo "$$corner views written"; \
	done
	@touch $@

# Layout picture
chan-picture: $(CHAN_BUILD)/eco.done
	QT_QPA_PLATFORM=offscreen CHAN_DEF=$(CHAN_FINAL)/tdec_chan.def openroad -exit -no_init flow/chan/picture.tcl

# Sign-off, the whole run
chan-signoff: $(CHAN_BUILD)/eco.done
	signoff run signoff/tdec_chan.toml --out build/signoff/tdec_chan -j 8 --record

# Sign-off of timing and electrical rules alone, between layouts
chan-slack: $(CHAN_BUILD)/eco.done
	signoff run signoff/tdec_chan.toml --only slack,electrical,clocks --out build/signoff/tdec_chan_slack -j 4
