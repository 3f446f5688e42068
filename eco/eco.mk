# Release 1.2: functional ECO of the partition on the 1.1 layouts

ECO_BUILD    := build/eco
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := eco/rtl.patch eco/tests.patch
ECO_COPIED   := rtl tb tests model design.json designs
ECO_THREADS  := 8

ECO_CHAN         := $(ECO_BUILD)/chan
ECO_CHAN_WORK    := $(ECO_CHAN)/flow
ECO_CHAN_RESULTS := $(ECO_CHAN_WORK)/results/asap7/tdec_chan/base
ECO_CHAN_REPORTS := $(ECO_CHAN)/reports
ECO_CHAN_FINAL   := $(ECO_CHAN)/final
ECO_CHAN_VIEWS   := $(ECO_CHAN)/views
ECO_CHAN_SOURCES := $(addprefix $(ECO_SRC)/,$(CHAN_SOURCES))
ECO_CHAN_NETLIST := $(ECO_CHAN)/synth/tdec_chan.v

ECO_TOP         := $(ECO_BUILD)/top
ECO_TOP_WORK    := $(ECO_TOP)/flow
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/asap7/tdec_top/base
ECO_TOP_FINAL   := $(ECO_TOP)/final

# Setup slack that the new gates are sized for at placement, in ps
ECO_SETUP_MARGIN := 80

ECO_LIBS := $(ASAP7_LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib* $(ASAP7_LIB_DIR)/fakeram*.lib

.PHONY: eco-src eco-chan eco-chan-views eco-top eco-views eco-checks eco-signoff eco-integration-doc eco-integration-clocks \
  eco-picture eco-stamps ci-eco-chan ci-eco-top

eco-stamps:

# Patched copy of the sources, and design descriptions that point into it
eco-src: $(ECO_BUILD)/src.done

$(ECO_BUILD)/src.key: eco-stamps
	$(call chan_stamp,$(ECO_COPIED),$(ECO_PATCHES) eco/design_copy.py $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' -not -name '*.pyc' | sort))

$(ECO_BUILD)/src.done: $(ECO_BUILD)/src.key
	@echo "== patched sources"
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -N -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	python3 eco/design_copy.py $(ECO_SRC) design.json $(ECO_BUILD)/tdec_top.json
	python3 eco/design_copy.py $(ECO_SRC) designs/tdec_chan.json $(ECO_BUILD)/tdec_chan.json
	python3 eco/design_copy.py $(ECO_SRC) design.json $(ECO_BUILD)/tdec_top_rtl11.json .
	python3 eco/design_copy.py $(ECO_SRC) designs/tdec_chan.json $(ECO_BUILD)/tdec_chan_rtl11.json .
	@touch $@

# Synthesis of the patched partition
$(ECO_CHAN)/synth.key: eco-stamps $(ECO_BUILD)/src.done
	$(call chan_stamp,$(TOOL_VERSIONS) $(CHAN_SOURCES),$(ECO_CHAN_SOURCES) $(CHAN_SDC) $(TOOLS_DIR)/synth.tcl)

$(ECO_CHAN_NETLIST): $(ECO_CHAN)/synth.key
	@echo "== tdec_chan synthesis of the patch"
	$(call synthesize,tdec_chan,$(ECO_CHAN_SOURCES),$(CHAN_SDC),$(CHAN_MACROS),$(ECO_CHAN)/synth,$(CHAN_THREADS)) \
	  > $(ECO_CHAN)/synth.log 2>&1 || { tail -20 $(ECO_CHAN)/synth.log; exit 1; }
	@cat $(ECO_CHAN)/synth/counts.txt
	@touch $@

# Cones of the registers whose next value the patch changes
$(ECO_CHAN)/cones.tcl: $(ECO_CHAN_NETLIST) $(CHAN_BUILD)/eco.done flow/chan/eco_cones.py
	@echo "== tdec_chan cones of the patch"
	python3 flow/chan/eco_cones.py $(CHAN_FINAL)/tdec_chan.v $(ECO_CHAN_NETLIST) "$(ECO_LIBS)" \
	  $@.new $(ECO_CHAN)/cones.txt > $(ECO_CHAN)/cones.log 2>&1 || { tail -20 $(ECO_CHAN)/cones.log; exit 1; }
	@grep -E "^(sinks|cone|routed)" $(ECO_CHAN)/cones.txt
	@mv $@.new $@

# The patch on the routed partition of 1.1, after its clock leaf ECO, then its final database,
# netlist, parasitics and GDS
eco-chan: $(ECO_CHAN)/patch.done

$(ECO_CHAN)/patch.key: eco-stamps $(ECO_CHAN)/cones.tcl
	$(call chan_stamp,$(TOOL_VERSIONS) $(ECO_THREADS) $(ECO_SETUP_MARGIN) $(CHAN_DONT_USE),$(ECO_CHAN)/cones.tcl \
	  $(CHAN_BUILD)/eco.key flow/chan/eco_patch.tcl flow/chan/final.tcl)

$(ECO_CHAN)/patch.done: $(ECO_CHAN)/patch.key
	@echo "== tdec_chan functional ECO"
	@mkdir -p $(ECO_CHAN_RESULTS) $(ECO_CHAN_REPORTS) $(ECO_CHAN_FINAL) $(ECO_CHAN_WORK)/logs/asap7/tdec_chan/base
	ECO_START_DB=$(CHAN_RESULTS)/6_final.odb ECO_CONES=$(ECO_CHAN)/cones.tcl ECO_SDC=$(CHAN_SDC) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_DONT_USE="$(CHAN_DONT_USE)" ECO_REPORTS=$(ECO_CHAN_REPORTS) \
	  ECO_OUT_DB=$(ECO_CHAN_RESULTS)/6_final.odb ECO_OUT_DEF=$(ECO_CHAN_RESULTS)/6_final.def \
	  $(call layout_script,flow/chan/eco_patch.tcl,$(ECO_THREADS)) \
	  > $(ECO_CHAN)/patch.log 2>&1 || { tail -20 $(ECO_CHAN)/patch.log; exit 1; }
	@grep -E "^(Patch|Removed|New cells|Nets to reroute|Router check|worst slack)" $(ECO_CHAN)/patch.log
	CHAN_DB=$(ECO_CHAN_RESULTS)/6_final.odb CHAN_OUT=$(ECO_CHAN_FINAL) CHAN_REPORTS=$(ECO_CHAN_REPORTS) CHAN_SDC=$(CHAN_SDC) \
	  $(call layout_script,flow/chan/final.tcl,$(ECO_THREADS)) \
	  > $(ECO_CHAN)/final.log 2>&1 || { tail -20 $(ECO_CHAN)/final.log; exit 1; }
	@grep -E "^Router check" $(ECO_CHAN)/final.log
	@cat $(ECO_CHAN_REPORTS)/final_ss.txt
	$(call layout,$(CHAN_CONFIG),$(ECO_CHAN_WORK),$(ECO_THREADS),$(CHAN_LAYOUT_WORDS) do-gds) \
	  > $(ECO_CHAN)/gds.log 2>&1 || { tail -20 $(ECO_CHAN)/gds.log; exit 1; }
	cp $(ECO_CHAN_RESULTS)/6_final.gds $(ECO_CHAN_FINAL)/tdec_chan.gds
	python3 flow/chan/eco_cones.py $(ECO_CHAN_FINAL)/tdec_chan.v $(ECO_CHAN_NETLIST) "$(ECO_LIBS)" \
	  $(ECO_CHAN)/after.tcl $(ECO_CHAN)/after.txt > $(ECO_CHAN)/after.log 2>&1 \
	  || { tail -20 $(ECO_CHAN)/after.log; exit 1; }
	@grep -q "^sinks changed 0$$" $(ECO_CHAN)/after.txt \
	  || { echo "the patched layout still differs from the patch, see $(ECO_CHAN)/after.txt"; exit 1; }
	@echo "the patched layout simulates equal to the patch at every register input"
	@touch $@

# Hand-off views of the patched partition, one session a corner
eco-chan-views: $(ECO_CHAN)/views.done

$(ECO_CHAN)/views.done: $(ECO_CHAN)/patch.done flow/chan/views.tcl
	@echo "== tdec_chan views of the patch"
	@mkdir -p $(ECO_CHAN_VIEWS)
	grep -v set_driving_cell $(CHAN_SDC) > $(ECO_CHAN_VIEWS)/tdec_chan.view.sdc
	for corner in SS TT FF; do \
	  CHAN_DB=$(ECO_CHAN_RESULTS)/6_final.odb CHAN_CORNER=$$corner CHAN_VIEW_SDC=$(ECO_CHAN_VIEWS)/tdec_chan.view.sdc \
	    CHAN_OUT=$(ECO_CHAN_VIEWS) $(call layout_script,flow/chan/views.tcl,$(ECO_THREADS)) \
	    > $(ECO_CHAN)/views_$$corner.log 2>&1 || { tail -20 $(ECO_CHAN)/views_$$corner.log; exit 1; }; \
	  echo "$$corner views written"; \
	done
	@touch $@

# The top's 1.1 layout, unchanged: its DEF read against the patched partition's abstract and
# written again, and its GDS streamed again with the partition's new GDS
ECO_TOP_WORDS = DONT_USE_CELLS="$(TOP_DONT_USE)" TOP_CHAN_LEF=$(abspath $(ECO_CHAN_VIEWS)/tdec_chan.lef) \
  TOP_CHAN_LIB=$(abspath $(ECO_CHAN_VIEWS)/tdec_chan_SS.lib) TOP_CHAN_LIB_FAST=$(abspath $(ECO_CHAN_VIEWS)/tdec_chan_FF.lib) \
  TOP_CHAN_GDS=$(abspath $(ECO_CHAN_FINAL)/tdec_chan.gds) TOP_GDS_ALLOW_EMPTY="$(TOP_GDS_ALLOW_EMPTY)"

eco-top: $(ECO_TOP)/final.done

$(ECO_TOP)/final.done: $(ECO_CHAN)/views.done $(TOP_BUILD)/final.done flow/top/gds_outline.py flow/top/eco_def.tcl
	@echo "== tdec_top GDS with the patched partition"
	@mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_FINAL) $(ECO_TOP_WORK)/logs/asap7/tdec_top/base
	cp $(TOP_RESULTS)/6_final.def $(ECO_TOP_RESULTS)/6_final.def
	$(call layout,$(TOP_CONFIG),$(ECO_TOP_WORK),$(TOP_THREADS),$(ECO_TOP_WORDS) do-gds) \
	  > $(ECO_TOP)/gds.log 2>&1 || { tail -30 $(ECO_TOP)/gds.log; exit 1; }
	ECO_CHAN_LEF=$(ECO_CHAN_VIEWS)/tdec_chan.lef ECO_START_DEF=$(TOP_FINAL)/tdec_top.def \
	  ECO_OUT_DEF=$(ECO_TOP_FINAL)/tdec_top.def $(call layout_script,flow/top/eco_def.tcl,1) \
	  > $(ECO_TOP)/def.log 2>&1 || { tail -20 $(ECO_TOP)/def.log; exit 1; }
	$(TOP_GDS_PYTHON) flow/top/gds_outline.py $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_FINAL)/tdec_top.gds tdec_top \
	  $(TOP_OUTLINE_LAYER) $(wordlist 3,4,$(TOP_OUTLINE))
	@touch $@

# Layout picture of the patched partition, the new cells in red and the removed gates in blue
ECO_PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

eco-picture: $(ECO_CHAN)/patch.done
	$(ECO_PICTURE_PYTHON) flow/chan/eco_picture.py $(ECO_CHAN_FINAL)/tdec_chan.def $(CHAN_FINAL)/tdec_chan.def \
	  runs/eco_chan_layout.png $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(addsuffix .lef,$(CHAN_MACROS)))

# Project views and checks of the patched hierarchy
ECO_VIEW_WORDS = VIEWS=$(ECO_BUILD)/views CHAN_VIEWS=$(ECO_CHAN_VIEWS) \
  VIEWS_CHAN_DB=$(ECO_CHAN_RESULTS)/6_final.odb VIEWS_CHAN_GDS=$(ECO_CHAN_FINAL)/tdec_chan.gds \
  VIEWS_TOP_GDS=$(ECO_TOP_FINAL)/tdec_top.gds
ECO_CHECK_WORDS = $(ECO_VIEW_WORDS) CHECKS_BUILD=$(ECO_BUILD)/checks SHIFT_PROOF_BUILD=$(ECO_BUILD)/shift_proof \
  CHAN_FINAL_DEF=$(ECO_CHAN_FINAL)/tdec_chan.def TOP_FINAL_DEF=$(ECO_TOP_FINAL)/tdec_top.def \
  CHECKS_CHAN_DEF=$(ECO_CHAN_FINAL)/tdec_chan.def CHECKS_TOP_DEF=$(ECO_TOP_FINAL)/tdec_top.def \
  CHECKS_SIGNOFF_TOP=$(SIGNOFF_OUT)/tdec_top_eco CHECKS_SIGNOFF_CHAN=$(SIGNOFF_OUT)/tdec_chan_eco \
  CHECKS_RTL_ROOT=$(ECO_SRC)

eco-views: $(ECO_TOP)/final.done
	$(MAKE) --no-print-directory $(ECO_VIEW_WORDS) views

eco-checks: $(ECO_TOP)/final.done
	$(MAKE) --no-print-directory $(ECO_CHECK_WORDS) -k checks

eco-integration-clocks:
	$(MAKE) --no-print-directory $(ECO_CHECK_WORDS) INTEGRATION_BUILD=$(ECO_BUILD)/integration integration-clocks

eco-integration-doc:
	$(MAKE) --no-print-directory INTEGRATION_DEF=$(ECO_TOP_FINAL)/tdec_top.def \
	  INTEGRATION_REPORT=$(SIGNOFF_OUT)/tdec_top_eco/report.json \
	  integration-doc

# Sign-off of the patched partition, then of the top with its views
eco-signoff: $(ECO_TOP)/final.done
	signoff run signoff/tdec_chan_eco.toml --out $(SIGNOFF_OUT)/tdec_chan_eco -j 8 --record
	signoff run signoff/tdec_top_eco.toml --out $(SIGNOFF_OUT)/tdec_top_eco -j 8 --record

# Function checks of the patched sources on each level
ci-eco-chan: $(ECO_BUILD)/src.done
	signoff run signoff/tdec_chan_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_chan_eco -j 4

ci-eco-top: $(ECO_BUILD)/src.done
	signoff run signoff/tdec_top_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_top_eco -j 4
