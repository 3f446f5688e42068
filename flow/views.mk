# Hand-off views of both levels

VIEWS         := build/views
VIEWS_WORK    := $(VIEWS)/work
VIEWS_CHAN    := $(VIEWS)/tdec_chan
VIEWS_TOP     := $(VIEWS)/tdec_top
VIEWS_THREADS := 2
VIEWS_CORNERS := SS TT FF
VIEWS_MODES   := func shift

# Load outside each output, as set_load in both levels' constraints, in fF
VIEWS_LOAD := 4

# Notch corner of the top in um, from the specification's outline
VIEWS_TOP_NOTCH := $(wordlist 3,4,$(TOP_OUTLINE))

# What the flows last wrote: the partition's views and GDS after its ECO, the top's final database and GDS
VIEWS_CHAN_DB    := $(CHAN_RESULTS)/6_final.odb
VIEWS_CHAN_FILES := $(CHAN_VIEWS)/tdec_chan.lef $(CHAN_VIEWS)/tdec_chan.v \
  $(foreach corner,$(VIEWS_CORNERS),$(CHAN_VIEWS)/tdec_chan_$(corner).lib $(CHAN_VIEWS)/tdec_chan_$(corner).spef)
VIEWS_CHAN_GDS   := $(CHAN_FINAL)/tdec_chan.gds
VIEWS_TOP_DB     := $(TOP_RESULTS)/6_final.odb
VIEWS_TOP_GDS    := $(TOP_FINAL)/tdec_top.gds

# Constraints of each level and mode, as mode:file
VIEWS_CHAN_SDCS ?= func:constraints/tdec_chan.func.sdc shift:constraints/tdec_chan.shift.sdc
VIEWS_TOP_SDCS  ?= func:constraints/tdec_top.func.sdc shift:constraints/tdec_top.shift.sdc
views_sdc_files = $(foreach pair,$(1),$(lastword $(subst :, ,$(pair))))
views_sdc_of = $(call views_sdc_files,$(filter $(2):%,$(1)))

VIEWS_KIT_LIBS := $(ASAP7_LIB_DIR)
VIEWS_KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: views views-chan views-top views-check views-compare

views: views-check views-compare

# Run a layout session with its log kept, printing the log's end on a failure
# $(call views_session,log,words and script)
views_session = { $(2); } > $(1) 2>&1 || { tail -20 $(1); exit 1; }

# Partition: its own flow's views and GDS, and the constraints of both modes
views-chan: $(VIEWS_WORK)/chan.done

$(VIEWS_WORK)/chan.done: $(VIEWS_CHAN_FILES) $(VIEWS_CHAN_GDS) $(VIEWS_CHAN_DB) $(call views_sdc_files,$(VIEWS_CHAN_SDCS)) \
    flow/views_sdc.tcl flow/views.mk
	@echo "== tdec_chan hand-off views"
	@mkdir -p $(VIEWS_CHAN) $(VIEWS_WORK)
	cp $(VIEWS_CHAN_FILES) $(VIEWS_CHAN_GDS) $(VIEWS_CHAN)/
	for pair in $(VIEWS_CHAN_SDCS); do \
	  mode=$${pair%%:*}; \
	  $(call views_session,$(VIEWS_WORK)/tdec_chan_sdc_$$mode.log,VIEWS_LEVEL=tdec_chan VIEWS_MODE=$$mode \
	    VIEWS_LIBS="$(VIEWS_KIT_LIBS)/fakeram_256x128.lib $(VIEWS_KIT_LIBS)/fakeram7_64x256.lib" \
	    VIEWS_DB=$(VIEWS_CHAN_DB) VIEWS_SPEF=$(VIEWS_CHAN)/tdec_chan_@CORNER@.spef \
	    VIEWS_SOURCE_SDC=$${pair#*:} VIEWS_OUT_SDC=$(VIEWS_CHAN)/tdec_chan.$$mode.sdc \
	    $(call layout_script,flow/views_sdc.tcl,$(VIEWS_THREADS))); \
	  echo "tdec_chan $$mode constraints written"; \
	done
	@touch $@

# Top: a model, parasitics and, at SS, the abstract and netlist, one session a corner, then the
# constraints of both modes and the merged GDS
# Each corner's model reads the partition's model of the same corner. The models are written from
# a copy of the functional constraints without set_driving_cell, which would count the port's
# driver into every arc.
views-top: $(VIEWS_WORK)/top.done

$(VIEWS_WORK)/top.done: $(VIEWS_WORK)/chan.done $(VIEWS_TOP_DB) $(VIEWS_TOP_GDS) $(call views_sdc_files,$(VIEWS_TOP_SDCS)) \
    flow/top/views.tcl flow/views_sdc.tcl flow/views.mk
	@echo "== tdec_top hand-off views"
	@mkdir -p $(VIEWS_TOP) $(VIEWS_WORK)
	grep -v set_driving_cell $(call views_sdc_of,$(VIEWS_TOP_SDCS),func) > $(VIEWS_WORK)/tdec_top.model.sdc
	for corner in $(VIEWS_CORNERS); do \
	  $(call views_session,$(VIEWS_WORK)/tdec_top_$$corner.log,TOP_CORNER=$$corner TOP_DB=$(VIEWS_TOP_DB) \
	    TOP_CHAN_LIB=$(VIEWS_CHAN)/tdec_chan_$$corner.lib TOP_NOTCH="$(VIEWS_TOP_NOTCH)" TOP_VIEW_SDC=$(VIEWS_WORK)/tdec_top.model.sdc \
	    TOP_OUT=$(VIEWS_TOP) $(call layout_script,flow/top/views.tcl,$(VIEWS_THREADS))); \
	  echo "tdec_top $$corner views written"; \
	done
	@grep -E "^(notch|M[0-9] reaches|VDD pin|VSS pin)" $(VIEWS_WORK)/tdec_top_SS.log
	for pair in $(VIEWS_TOP_SDCS); do \
	  mode=$${pair%%:*}; \
	  $(call views_session,$(VIEWS_WORK)/tdec_top_sdc_$$mode.log,VIEWS_LEVEL=tdec_top VIEWS_MODE=$$mode \
	    VIEWS_LIBS="$(VIEWS_KIT_LIBS)/fakeram_256x64.lib $(VIEWS_CHAN)/tdec_chan_@CORNER@.lib" \
	    VIEWS_DB=$(VIEWS_TOP_DB) VIEWS_SPEF=$(VIEWS_TOP)/tdec_top_@CORNER@.spef \
	    VIEWS_SOURCE_SDC=$${pair#*:} VIEWS_OUT_SDC=$(VIEWS_TOP)/tdec_top.$$mode.sdc \
	    $(call layout_script,flow/views_sdc.tcl,$(VIEWS_THREADS))); \
	  echo "tdec_top $$mode constraints written"; \
	done
	cp $(VIEWS_TOP_GDS) $(VIEWS_TOP)/tdec_top.gds
	@touch $@

# Read every view back: abstract and netlist in the router, models in the timer with their corner
# order, and netlist, parasitics and constraints in the timer at SS and FF
views-check: $(VIEWS_WORK)/check.done

$(VIEWS_WORK)/check.done: $(VIEWS_WORK)/chan.done $(VIEWS_WORK)/top.done flow/views_check.tcl flow/views_liberty.tcl \
    flow/views_timing.tcl flow/views_lib.py
	@echo "== hand-off views read back"
	$(call views_session,$(VIEWS_WORK)/check_chan.log,VIEWS_LEVEL=tdec_chan VIEWS_LEF=$(VIEWS_CHAN)/tdec_chan.lef \
	  VIEWS_NETLIST=$(VIEWS_CHAN)/tdec_chan.v VIEWS_SUPPLY_LAYER=M6 VIEWS_NOTCH= \
	  VIEWS_MACRO_LEFS="$(VIEWS_KIT_LEFS)/fakeram_256x128.lef $(VIEWS_KIT_LEFS)/fakeram7_64x256.lef" \
	  $(call layout_script,flow/views_check.tcl,$(VIEWS_THREADS)))
	$(call views_session,$(VIEWS_WORK)/check_top.log,VIEWS_LEVEL=tdec_top VIEWS_LEF=$(VIEWS_TOP)/tdec_top.lef \
	  VIEWS_NETLIST=$(VIEWS_TOP)/tdec_top.v VIEWS_SUPPLY_LAYER=M9 VIEWS_NOTCH="$(VIEWS_TOP_NOTCH)" \
	  VIEWS_MACRO_LEFS="$(VIEWS_KIT_LEFS)/fakeram_256x64.lef $(VIEWS_CHAN)/tdec_chan.lef" \
	  $(call layout_script,flow/views_check.tcl,$(VIEWS_THREADS)))
	@grep -hE "^(netlist|abstract|supply pin|obstructions|notch|views_check)" $(VIEWS_WORK)/check_chan.log $(VIEWS_WORK)/check_top.log
	for level in tdec_chan tdec_top; do \
	  $(call views_session,$(VIEWS_WORK)/liberty_$$level.log,VIEWS_LEVEL=$$level VIEWS_DIR=$(VIEWS)/$$level \
	    VIEWS_WORK=$(VIEWS_WORK) $(call layout_script,flow/views_liberty.tcl,$(VIEWS_THREADS))); \
	  grep -hE "^(model|views_liberty)" $(VIEWS_WORK)/liberty_$$level.log; \
	  python3 flow/views_lib.py corners --level $$level --dir $(VIEWS)/$$level --load $(VIEWS_LOAD) || exit 1; \
	done
	for corner in SS FF; do \
	  for mode in $(VIEWS_MODES); do \
	    $(call views_session,$(VIEWS_WORK)/timing_chan_$${mode}_$$corner.log,VIEWS_LEVEL=tdec_chan VIEWS_MODE=$$mode \
	      VIEWS_CORNER=$$corner VIEWS_LIBS="$(VIEWS_KIT_LIBS)/fakeram_256x128.lib $(VIEWS_KIT_LIBS)/fakeram7_64x256.lib" \
	      VIEWS_NETLIST=$(VIEWS_CHAN)/tdec_chan.v VIEWS_SPEF=$(VIEWS_CHAN)/tdec_chan_$$corner.spef \
	      VIEWS_SDC=$(VIEWS_CHAN)/tdec_chan.$$mode.sdc VIEWS_REPORT=$(VIEWS_WORK)/timing_chan_$${mode}_$$corner.rpt \
	      $(call layout_script,flow/views_timing.tcl,$(VIEWS_THREADS))); \
	    $(call views_session,$(VIEWS_WORK)/timing_top_$${mode}_$$corner.log,VIEWS_LEVEL=tdec_top VIEWS_MODE=$$mode \
	      VIEWS_CORNER=$$corner VIEWS_LIBS="$(VIEWS_KIT_LIBS)/fakeram_256x64.lib $(VIEWS_CHAN)/tdec_chan_$$corner.lib" \
	      VIEWS_NETLIST=$(VIEWS_TOP)/tdec_top.v VIEWS_SPEF=$(VIEWS_TOP)/tdec_top_$$corner.spef \
	      VIEWS_SDC=$(VIEWS_TOP)/tdec_top.$$mode.sdc VIEWS_REPORT=$(VIEWS_WORK)/timing_top_$${mode}_$$corner.rpt \
	      $(call layout_script,flow/views_timing.tcl,$(VIEWS_THREADS))); \
	    grep -hE "^(timing|views_timing)" $(VIEWS_WORK)/timing_chan_$${mode}_$$corner.log $(VIEWS_WORK)/timing_top_$${mode}_$$corner.log; \
	  done; \
	done
	@touch $@

# Compare the top's model with flat timing of both levels' netlists and parasitics, at SS and FF
# The model is read twice: its tables as written, and in the timer under the view constraints.
views-compare: $(VIEWS_WORK)/compare.done

$(VIEWS_WORK)/compare.done: $(VIEWS_WORK)/chan.done $(VIEWS_WORK)/top.done flow/views_compare.tcl flow/views_lib.py
	@echo "== tdec_top model against flat timing"
	python3 flow/views_lib.py wrapper --netlist $(VIEWS_TOP)/tdec_top.v --module tdec_top \
	  --out $(VIEWS_WORK)/tdec_top_wrapper.v
	for corner in SS FF; do \
	  $(call views_session,$(VIEWS_WORK)/flat_$$corner.log,VIEWS_SIDE=flat VIEWS_CORNER=$$corner \
	    VIEWS_TOP_NETLIST=$(VIEWS_TOP)/tdec_top.v VIEWS_TOP_SPEF=$(VIEWS_TOP)/tdec_top_$$corner.spef \
	    VIEWS_CHAN_NETLIST=$(VIEWS_CHAN)/tdec_chan.v VIEWS_CHAN_SPEF=$(VIEWS_CHAN)/tdec_chan_$$corner.spef \
	    VIEWS_SDC=$(VIEWS_TOP)/tdec_top.func.sdc VIEWS_WORK=$(VIEWS_WORK) VIEWS_REPORT=$(VIEWS_WORK)/flat_$$corner.txt \
	    $(call layout_script,flow/views_compare.tcl,$(VIEWS_THREADS))); \
	  $(call views_session,$(VIEWS_WORK)/model_$$corner.log,VIEWS_SIDE=model VIEWS_CORNER=$$corner \
	    VIEWS_MODEL=$(VIEWS_TOP)/tdec_top_$$corner.lib VIEWS_WRAPPER=$(VIEWS_WORK)/tdec_top_wrapper.v \
	    VIEWS_SDC=$(VIEWS_TOP)/tdec_top.func.sdc VIEWS_WORK=$(VIEWS_WORK) VIEWS_REPORT=$(VIEWS_WORK)/model_$$corner.txt \
	    $(call layout_script,flow/views_compare.tcl,$(VIEWS_THREADS))); \
	  python3 flow/views_lib.py compare --corner $$corner --model $(VIEWS_TOP)/tdec_top_$$corner.lib \
	    --flat $(VIEWS_WORK)/flat_$$corner.txt --timer $(VIEWS_WORK)/model_$$corner.txt --load $(VIEWS_LOAD) \
	    --out $(VIEWS)/compare_$$corner.txt || exit 1; \
	done
	@touch $@
