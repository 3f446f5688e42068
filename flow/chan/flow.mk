# tdec_chan flow through placement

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

.PHONY: chan-synth chan-floorplan chan-place chan-check-floorplan chan-equiv chan-flow chan-stamps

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
