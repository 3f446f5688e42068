# Tool commands and rules

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := /usr/local/bin/laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# Versions go into every content stamp, so a new tool redoes the steps it runs.
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(EQUIV_TOOL) --version)

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Synthesis
# $(call synthesize,top,sources,sdc,macros,out folder,threads)
synthesize = SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_MACROS="$(4)" \
  SYNTH_OUT=$(5) SYNTH_THREADS=$(6) SYNTH_LIB_DIR=$(ASAP7_LIB_DIR) \
  $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl

# Layout steps of the stock flow
# $(call layout,config,work folder,threads,make words)
# The stages named on one call depend on each other through files the stock make file does not
# list, so they run one after another even under a parallel make.
layout = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(3) $(4)

# A layout script of the project's own, with its words in the environment
# $(call layout_script,script,threads)
layout_script = $(LAYOUT_TOOL) -exit -no_init -threads $(2) $(1)

# Equivalence of a netlist with the RTL, scan held off
# $(call equivalence,top,sources,netlist,macros,clocks,stages,work folder,threads[,options])
# Options: gates=enables takes each clock gate of the netlist as the enable of its flops, for an
# RTL without the gate, box=MODULE compares MODULE at its pins alone, x=strict makes the netlist
# agree whatever an x of the RTL holds, and reference=netlist takes the sources as one gate
# netlist to prove against.
equivalence = $(TOOLS_DIR)/equivalence.sh $(1) "$(2)" $(3) "$(4)" "$(5)" $(6) $(7) $(8) "$(9)"
