# Release 2.1: metal-only ECO of the 1.0 GHz grade on its spare cells
#
# The sources are the grade's patched copy with the patches below on top. Their synthesis is the
# reference for equivalence and is not laid out. The ECO stage rewires spare cells on each level's
# routed 2.0 layout and reroutes only the nets that it changes.

METAL_BUILD   := build/metal
METAL_SRC     := $(METAL_BUILD)/src
METAL_PATCHES := metal/rtl.patch metal/tests.patch
METAL_THREADS := 8

metal_chan_sources = $(sort $(wildcard $(METAL_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(METAL_SRC)/rtl/chan/*.sv))
metal_top_sources  = $(metal_chan_sources) $(sort $(wildcard $(METAL_SRC)/rtl/top/*.sv))

.PHONY: metal-src metal-synth

# Patched copy: the grade's copy, then the patches, and design descriptions of 2.1 and of its tests
# on the 2.0 RTL
metal-src: $(METAL_BUILD)/src.done

$(METAL_BUILD)/src.key: eco-stamps $(GRADE_BUILD)/src.done
	$(call chan_stamp,,$(GRADE_BUILD)/src.key $(METAL_PATCHES) metal/design_metal.py grade/design_grade.py eco/design_copy.py)

$(METAL_BUILD)/src.done: $(METAL_BUILD)/src.key
	@echo "== release 2.1 sources"
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_BUILD) && cp -r $(GRADE_SRC) $(METAL_SRC)
	for patch in $(METAL_PATCHES); do \
	  [ ! -s $$patch ] || patch -p1 -N -s --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	python3 metal/design_metal.py $(METAL_SRC) design.json $(METAL_BUILD)/tdec_top.json
	python3 metal/design_metal.py $(METAL_SRC) designs/tdec_chan.json $(METAL_BUILD)/tdec_chan.json
	python3 metal/design_metal.py $(METAL_SRC) design.json $(METAL_BUILD)/tdec_top_rtl20.json $(GRADE_SRC)
	python3 metal/design_metal.py $(METAL_SRC) designs/tdec_chan.json $(METAL_BUILD)/tdec_chan_rtl20.json $(GRADE_SRC)
	@touch $@

# Reference netlists of both levels, the top with its partitions as black boxes
METAL_CHAN_NETLIST := $(METAL_BUILD)/chan_synth/tdec_chan.v
METAL_TOP_SYNTH    := $(METAL_BUILD)/top_synth
METAL_TOP_NETLIST  := $(METAL_TOP_SYNTH)/synth/tdec_top.v

metal-synth: $(METAL_CHAN_NETLIST) $(METAL_BUILD)/top_synth.done

$(METAL_BUILD)/chan_synth.key: eco-stamps $(METAL_BUILD)/src.done
	$(call chan_stamp,$(TOOL_VERSIONS) $(METAL_THREADS),$(metal_chan_sources) $(GRADE_CHAN_SDC) $(TOOLS_DIR)/synth.tcl)

$(METAL_CHAN_NETLIST): $(METAL_BUILD)/chan_synth.key
	@echo "== tdec_chan synthesis of release 2.1"
	$(call synthesize,tdec_chan,$(metal_chan_sources),$(GRADE_CHAN_SDC),$(CHAN_MACROS),$(@D),$(METAL_THREADS)) \
	  > $(METAL_BUILD)/chan_synth.log 2>&1 || { tail -20 $(METAL_BUILD)/chan_synth.log; exit 1; }
	@cat $(@D)/counts.txt
	@touch $@

$(METAL_BUILD)/top_synth.key: eco-stamps $(METAL_BUILD)/src.done
	$(call chan_stamp,$(TOOL_VERSIONS) $(METAL_THREADS),$(metal_top_sources) $(GRADE_TOP_SDC) $(TOOLS_DIR)/top_synth.tcl)

# The partitions have no timing view here, so the netlist does not depend on the order of the build
$(METAL_BUILD)/top_synth.done: $(METAL_BUILD)/top_synth.key
	@echo "== tdec_top synthesis of release 2.1"
	rm -f $(METAL_TOP_NETLIST)
	$(MAKE) --no-print-directory TOP_BUILD=$(METAL_TOP_SYNTH) TOP_SDC=$(GRADE_TOP_SDC) TOP_SOURCES="$(metal_top_sources)" \
	  TOP_THREADS=$(METAL_THREADS) TOP_CHAN_VIEWS=$(METAL_BUILD)/no_views top-synth
	@touch $@

# Spare gates of each change, from the routed 2.0 netlist and the reference
METAL_LIBS := $(ASAP7_LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib* $(ASAP7_LIB_DIR)/fakeram*.lib
METAL_KIT_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(addsuffix .lef,asap7sc7p5t_28_L_1x_220121a \
  asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a))

METAL_CHAN         := $(METAL_BUILD)/chan
METAL_CHAN_WORK    := $(METAL_CHAN)/flow
METAL_CHAN_RESULTS := $(METAL_CHAN_WORK)/results/asap7/tdec_chan/base
METAL_CHAN_REPORTS := $(METAL_CHAN)/reports
METAL_CHAN_FINAL   := $(METAL_CHAN)/final
METAL_CHAN_VIEWS   := $(METAL_CHAN)/views
METAL_CHAN_START   := $(GRADE_CHAN_BUILD)/final
METAL_CHAN_LEFS    := $(METAL_KIT_LEFS) $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(addsuffix .lef,$(CHAN_MACROS)))

.PHONY: metal-chan metal-chan-views metal-top

# $(call metal_eco,level folder,start DEF,plan,LEFs,routing layers,report folder)
# Rewire the spares and reroute the changed nets with every other net held, splice their wiring
# into the patched layout, and write its database
define metal_eco
	@mkdir -p $(1)/eco
	METAL_OUT=$(1)/eco METAL_LEFS="$(4)" METAL_START_DEF=$(2) METAL_PLAN=$(3) METAL_LAYERS=$(5) \
	  $(call layout_script,flow/metal/eco.tcl,$(METAL_THREADS)) > $(1)/eco.log 2>&1 || { tail -20 $(1)/eco.log; exit 1; }
	@grep -E "^(Plan|Spare|Nets to reroute|Cells added|Held nets|Router markers)" $(1)/eco.log
	python3 flow/metal/splice.py $(1)/eco/patched.def $(1)/eco/scratch.def $(1)/eco/changed_nets.txt $(2) \
	  $(6)/6_final.def | tee $(1)/splice.log
	METAL_OUT=$(1)/eco METAL_LEFS="$(4)" METAL_DEF=$(6)/6_final.def METAL_DB=$(6)/6_final.odb METAL_VERILOG=$(1)/eco/final.v \
	  $(call layout_script,flow/metal/final_db.tcl,$(METAL_THREADS)) > $(1)/final_db.log 2>&1 \
	  || { tail -20 $(1)/final_db.log; exit 1; }
	@grep -E "^Router check" $(1)/final_db.log
endef

$(METAL_CHAN)/plan.tcl: $(METAL_CHAN_NETLIST) $(GRADE_CHAN_BUILD)/views.done flow/metal/eco_plan.py flow/chan/eco_cones.py
	@echo "== tdec_chan spare plan of release 2.1"
	@mkdir -p $(@D)
	python3 flow/metal/eco_plan.py plan tdec_chan $(METAL_CHAN_START)/tdec_chan.v $(METAL_CHAN_NETLIST) \
	  $(METAL_CHAN_START)/tdec_chan.def "$(METAL_LIBS)" $@.new $(METAL_CHAN)/plan.txt > $(METAL_CHAN)/plan.log 2>&1 \
	  || { tail -20 $(METAL_CHAN)/plan.log; exit 1; }
	@grep -vE "^(simulated|read)" $(METAL_CHAN)/plan.txt
	@mv $@.new $@

# The ECO on the partition's routed 2.0 layout, after its clock gate ECO, then its final DEF,
# netlist, parasitics and GDS, and a simulation of the new netlist against the reference
metal-chan: $(METAL_CHAN)/eco.done

$(METAL_CHAN)/eco.key: eco-stamps $(METAL_CHAN)/plan.tcl
	$(call chan_stamp,$(TOOL_VERSIONS) $(METAL_THREADS),$(METAL_CHAN)/plan.tcl $(METAL_CHAN_START)/tdec_chan.def \
	  flow/metal/eco.tcl flow/metal/splice.py flow/metal/final_db.tcl flow/chan/final.tcl)

$(METAL_CHAN)/eco.done: $(METAL_CHAN)/eco.key
	@echo "== tdec_chan metal-only ECO"
	@mkdir -p $(METAL_CHAN_RESULTS) $(METAL_CHAN_REPORTS) $(METAL_CHAN_FINAL) $(METAL_CHAN_WORK)/logs/asap7/tdec_chan/base
	$(call metal_eco,$(METAL_CHAN),$(METAL_CHAN_START)/tdec_chan.def,$(METAL_CHAN)/plan.tcl,$(METAL_CHAN_LEFS),M2-M6,$(METAL_CHAN_RESULTS))
	CHAN_DB=$(METAL_CHAN_RESULTS)/6_final.odb CHAN_OUT=$(METAL_CHAN_FINAL) CHAN_REPORTS=$(METAL_CHAN_REPORTS) \
	  CHAN_SDC=$(GRADE_CHAN_SDC) $(call layout_script,flow/chan/final.tcl,$(METAL_THREADS)) \
	  > $(METAL_CHAN)/final.log 2>&1 || { tail -20 $(METAL_CHAN)/final.log; exit 1; }
	@cmp -s $(METAL_CHAN_FINAL)/tdec_chan.def $(METAL_CHAN_RESULTS)/6_final.def \
	  || { echo "the final DEF differs from the spliced one"; exit 1; }
	@cat $(METAL_CHAN_REPORTS)/final_ss.txt
	$(call layout,flow/chan/config_1g.mk,$(METAL_CHAN_WORK),$(METAL_THREADS),$(CHAN_LAYOUT_WORDS) do-gds) \
	  > $(METAL_CHAN)/gds.log 2>&1 || { tail -20 $(METAL_CHAN)/gds.log; exit 1; }
	cp $(METAL_CHAN_RESULTS)/6_final.gds $(METAL_CHAN_FINAL)/tdec_chan.gds
	python3 flow/metal/eco_plan.py check tdec_chan $(METAL_CHAN_FINAL)/tdec_chan.v $(METAL_CHAN_NETLIST) "$(METAL_LIBS)" \
	  $(METAL_CHAN)/after.txt > $(METAL_CHAN)/after.log 2>&1 || { tail -5 $(METAL_CHAN)/after.log; exit 1; }
	@echo "the layout's netlist simulates equal to the reference at every register input"
	CHAN_DB=$(METAL_CHAN_RESULTS)/6_final.odb CHAN_STAGE=final CHAN_REPORTS=$(METAL_CHAN_REPORTS) CHAN_SDC=$(GRADE_CHAN_SDC) \
	  $(call layout_script,flow/chan/clock_report.tcl,$(METAL_THREADS)) > $(METAL_CHAN)/clock.log 2>&1 \
	  || { tail -20 $(METAL_CHAN)/clock.log; exit 1; }
	@touch $@

# Hand-off views of the changed partition, one session a corner
metal-chan-views: $(METAL_CHAN)/views.done

$(METAL_CHAN)/views.done: $(METAL_CHAN)/eco.done flow/chan/views.tcl
	@echo "== tdec_chan views of release 2.1"
	@mkdir -p $(METAL_CHAN_VIEWS)
	grep -v set_driving_cell $(GRADE_CHAN_SDC) > $(METAL_CHAN_VIEWS)/tdec_chan.view.sdc
	for corner in SS TT FF; do \
	  CHAN_DB=$(METAL_CHAN_RESULTS)/6_final.odb CHAN_CORNER=$$corner CHAN_VIEW_SDC=$(METAL_CHAN_VIEWS)/tdec_chan.view.sdc \
	    CHAN_OUT=$(METAL_CHAN_VIEWS) $(call layout_script,flow/chan/views.tcl,$(METAL_THREADS)) \
	    > $(METAL_CHAN)/views_$$corner.log 2>&1 || { tail -20 $(METAL_CHAN)/views_$$corner.log; exit 1; }; \
	  echo "$$corner views written"; \
	done
	@touch $@

# Top: the same stage on the routed 2.0 top, read against the changed partition's abstract, then its
# GDS with the partition's new GDS, drawn as the L
METAL_TOP         := $(METAL_BUILD)/top
METAL_TOP_WORK    := $(METAL_TOP)/flow
METAL_TOP_RESULTS := $(METAL_TOP_WORK)/results/asap7/tdec_top/base
METAL_TOP_FINAL   := $(METAL_TOP)/final
METAL_TOP_START   := $(GRADE_TOP_BUILD)/final/tdec_top.def
METAL_TOP_LEFS     = $(METAL_KIT_LEFS) $(METAL_CHAN_VIEWS)/tdec_chan.lef $(FLOW_HOME)/platforms/asap7/lef/$(TOP_MACROS).lef
METAL_TOP_WORDS = DONT_USE_CELLS="$(TOP_DONT_USE)" TOP_CHAN_LEF=$(abspath $(METAL_CHAN_VIEWS)/tdec_chan.lef) \
  TOP_CHAN_LIB=$(abspath $(METAL_CHAN_VIEWS)/tdec_chan_SS.lib) TOP_CHAN_LIB_FAST=$(abspath $(METAL_CHAN_VIEWS)/tdec_chan_FF.lib) \
  TOP_CHAN_GDS=$(abspath $(METAL_CHAN_FINAL)/tdec_chan.gds) TOP_GDS_ALLOW_EMPTY="$(TOP_GDS_ALLOW_EMPTY)"

$(METAL_TOP)/plan.tcl: $(METAL_BUILD)/top_synth.done $(GRADE_TOP_BUILD)/final.done flow/metal/eco_plan.py flow/chan/eco_cones.py
	@echo "== tdec_top spare plan of release 2.1"
	@mkdir -p $(@D)
	python3 flow/metal/eco_plan.py plan tdec_top $(GRADE_TOP_BUILD)/results/asap7/tdec_top/base/6_final.v $(METAL_TOP_NETLIST) \
	  $(METAL_TOP_START) "$(METAL_LIBS) $(GRADE_CHAN_BUILD)/views/tdec_chan_SS.lib" $@.new $(METAL_TOP)/plan.txt \
	  > $(METAL_TOP)/plan.log 2>&1 || { tail -20 $(METAL_TOP)/plan.log; exit 1; }
	@grep -vE "^(simulated|read)" $(METAL_TOP)/plan.txt
	@mv $@.new $@

metal-top: $(METAL_TOP)/eco.done

$(METAL_TOP)/eco.key: eco-stamps $(METAL_TOP)/plan.tcl $(METAL_CHAN)/views.done
	$(call chan_stamp,$(TOOL_VERSIONS) $(METAL_THREADS),$(METAL_TOP)/plan.tcl $(METAL_TOP_START) $(METAL_CHAN)/views.done \
	  $(METAL_CHAN_VIEWS)/tdec_chan.lef $(METAL_CHAN_FINAL)/tdec_chan.gds flow/metal/eco.tcl flow/metal/splice.py \
	  flow/metal/final_db.tcl flow/top/gds_outline.py)

$(METAL_TOP)/eco.done: $(METAL_TOP)/eco.key
	@echo "== tdec_top metal-only ECO"
	@mkdir -p $(METAL_TOP_RESULTS) $(METAL_TOP_FINAL) $(METAL_TOP_WORK)/logs/asap7/tdec_top/base
	$(call metal_eco,$(METAL_TOP),$(METAL_TOP_START),$(METAL_TOP)/plan.tcl,$(METAL_TOP_LEFS),M2-M7,$(METAL_TOP_RESULTS))
	cp $(METAL_TOP_RESULTS)/6_final.def $(METAL_TOP_FINAL)/tdec_top.def
	$(call layout,flow/top/config_1g.mk,$(METAL_TOP_WORK),$(METAL_THREADS),$(METAL_TOP_WORDS) do-gds) \
	  > $(METAL_TOP)/gds.log 2>&1 || { tail -30 $(METAL_TOP)/gds.log; exit 1; }
	$(TOP_GDS_PYTHON) flow/top/gds_outline.py $(METAL_TOP_RESULTS)/6_final.gds $(METAL_TOP_FINAL)/tdec_top.gds tdec_top \
	  $(TOP_OUTLINE_LAYER) $(wordlist 3,4,$(TOP_OUTLINE))
	python3 flow/metal/eco_plan.py check tdec_top $(METAL_TOP)/eco/final.v $(METAL_TOP_NETLIST) \
	  "$(METAL_LIBS) $(METAL_CHAN_VIEWS)/tdec_chan_SS.lib" $(METAL_TOP)/after.txt > $(METAL_TOP)/after.log 2>&1 \
	  || { tail -5 $(METAL_TOP)/after.log; exit 1; }
	@echo "the layout's netlist simulates equal to the reference at every register input"
	@touch $@

# Paths through each used spare at SS and FF, one session a corner
.PHONY: metal-spare-paths
metal-spare-paths: $(METAL_TOP)/eco.done
	for corner in SS FF; do \
	  METAL_CORNER=$$corner METAL_DB=$(METAL_CHAN_RESULTS)/6_final.odb METAL_SDC=$(GRADE_CHAN_SDC) \
	    METAL_MACRO_LIBS="$(addprefix $(ASAP7_LIB_DIR)/,$(addsuffix .lib,$(CHAN_MACROS)))" METAL_PLAN=$(METAL_CHAN)/plan.tcl \
	    METAL_REPORT=$(METAL_CHAN)/spare_paths_$$corner.txt $(call layout_script,flow/metal/spare_paths.tcl,$(METAL_THREADS)) \
	    > $(METAL_CHAN)/spare_paths_$$corner.log 2>&1 || { tail -20 $(METAL_CHAN)/spare_paths_$$corner.log; exit 1; }; \
	  METAL_CORNER=$$corner METAL_DB=$(METAL_TOP_RESULTS)/6_final.odb METAL_SDC=$(GRADE_TOP_SDC) \
	    METAL_MACRO_LIBS="$(ASAP7_LIB_DIR)/$(TOP_MACROS).lib $(METAL_CHAN_VIEWS)/tdec_chan_$$corner.lib" METAL_PLAN=$(METAL_TOP)/plan.tcl \
	    METAL_REPORT=$(METAL_TOP)/spare_paths_$$corner.txt $(call layout_script,flow/metal/spare_paths.tcl,$(METAL_THREADS)) \
	    > $(METAL_TOP)/spare_paths_$$corner.log 2>&1 || { tail -20 $(METAL_TOP)/spare_paths_$$corner.log; exit 1; }; \
	done
	@cat $(METAL_CHAN)/spare_paths_SS.txt $(METAL_CHAN)/spare_paths_FF.txt $(METAL_TOP)/spare_paths_SS.txt $(METAL_TOP)/spare_paths_FF.txt

# Spare tables of the specification, marking the spares that 2.1 uses, and pictures of both ECOs
.PHONY: metal-spares metal-picture
metal-spares: $(METAL_TOP)/eco.done
	python3 flow/spare_table.py --def $(METAL_CHAN_FINAL)/tdec_chan.def --level tdec_chan --used 2.1 --out doc/grade_spares_chan.rst
	python3 flow/spare_table.py --def $(METAL_TOP_FINAL)/tdec_top.def --level tdec_top --used 2.1 --out doc/grade_spares_top.rst

METAL_PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

metal-picture: $(METAL_TOP)/eco.done
	$(METAL_PICTURE_PYTHON) flow/metal/picture.py $(METAL_CHAN_FINAL)/tdec_chan.def $(METAL_CHAN)/eco/changed_nets.txt \
	  runs/metal_chan_layout.png $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(addsuffix .lef,$(CHAN_MACROS)))
	$(METAL_PICTURE_PYTHON) flow/metal/picture.py $(METAL_TOP_FINAL)/tdec_top.def $(METAL_TOP)/eco/changed_nets.txt \
	  runs/metal_top_layout.png $(METAL_CHAN_VIEWS)/tdec_chan.lef $(FLOW_HOME)/platforms/asap7/lef/$(TOP_MACROS).lef

# Hand-off views and the project's checks of the 2.1 hierarchy
METAL_VIEW_WORDS = $(GRADE_CHAN_WORDS) $(GRADE_TOP_WORDS) VIEWS=$(METAL_BUILD)/views CHAN_VIEWS=$(METAL_CHAN_VIEWS) \
  VIEWS_CHAN_DB=$(METAL_CHAN_RESULTS)/6_final.odb VIEWS_CHAN_GDS=$(METAL_CHAN_FINAL)/tdec_chan.gds \
  VIEWS_TOP_DB=$(METAL_TOP_RESULTS)/6_final.odb VIEWS_TOP_GDS=$(METAL_TOP_FINAL)/tdec_top.gds \
  VIEWS_CHAN_SDCS="func:$(GRADE_CHAN_SDC) shift:constraints/tdec_chan.shift.sdc" \
  VIEWS_TOP_SDCS="func:$(GRADE_TOP_SDC) shift:constraints/tdec_top.shift.sdc"
METAL_CHECK_WORDS = $(METAL_VIEW_WORDS) CHECKS_BUILD=$(METAL_BUILD)/checks SHIFT_PROOF_BUILD=$(METAL_BUILD)/shift_proof \
  CHAN_FINAL_DEF=$(METAL_CHAN_FINAL)/tdec_chan.def TOP_FINAL_DEF=$(METAL_TOP_FINAL)/tdec_top.def \
  CHECKS_CHAN_DEF=$(METAL_CHAN_FINAL)/tdec_chan.def CHECKS_TOP_DEF=$(METAL_TOP_FINAL)/tdec_top.def \
  CHECKS_CHAN_FLOORPLAN=$(GRADE_CHAN_BUILD)/results/asap7/tdec_chan/base/2_floorplan.odb \
  CHECKS_CHAN_PLACED=$(GRADE_CHAN_BUILD)/placed/tdec_chan.def \
  CHECKS_CHAN_CHAINS=$(GRADE_CHAN_BUILD)/reports/asap7/tdec_chan/base/scan_chains.txt \
  CHECKS_TOP_CHAINS=$(GRADE_TOP_BUILD)/reports/asap7/tdec_top/base/scan_chains.txt \
  CHECKS_SIGNOFF_TOP=$(SIGNOFF_OUT)/tdec_top_metal CHECKS_SIGNOFF_CHAN=$(SIGNOFF_OUT)/tdec_chan_metal \
  CHECKS_RTL_ROOT=$(METAL_SRC) CHECKS_CHAN_FUNC_SDC=$(GRADE_CHAN_SDC) CHECKS_TOP_FUNC_SDC=$(GRADE_TOP_SDC) \
  UTIL_TARGET=none

.PHONY: metal-views metal-checks metal-signoff metal-clock

# core_clk insertion and skew across the changed hierarchy, which the frozen clock tree does not time
metal-clock: $(METAL_TOP)/eco.done
	$(MAKE) --no-print-directory $(METAL_CHECK_WORDS) check-clock-tree
metal-views: $(METAL_TOP)/eco.done
	$(MAKE) --no-print-directory $(METAL_VIEW_WORDS) views

metal-checks: $(METAL_TOP)/eco.done
	$(MAKE) --no-print-directory $(METAL_CHECK_WORDS) -k checks

# Sign-off of the changed partition, then of the top with the partition's views
metal-signoff: $(METAL_TOP)/eco.done
	signoff run signoff/tdec_chan_metal.toml --out $(SIGNOFF_OUT)/tdec_chan_metal -j 8 --record
	signoff run signoff/tdec_top_metal.toml --out $(SIGNOFF_OUT)/tdec_top_metal -j 8 --record
