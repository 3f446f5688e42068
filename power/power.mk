# Release 2.2: power recovery of the 1.0 GHz grade
#
# The sources are the 2.1 copy with the patches below on top. Both levels are laid out anew with the
# grade's flows and floorplan, and the top builds a tree on each of its clock gates.

POWER_BUILD   := build/power
POWER_SRC     := $(POWER_BUILD)/src
POWER_PATCHES := power/rtl.patch power/tests.patch
POWER_THREADS := 8

# Names of the release, its sign-off configurations and the committed files that its sign-off
# writes. A later release on these flows sets them on make's command line.
POWER_RELEASE  := 2.2
POWER_CHAN     := tdec_chan_lp
POWER_TOP      := tdec_top_lp
POWER_SPARES   := doc
POWER_PICTURES := runs/power
POWER_TABLE    := runs/power

# Functional constraints and layout settings of the partition, which a later release may give a
# budget of its own
POWER_CHAN_SDC    := $(GRADE_CHAN_SDC)
POWER_CHAN_CONFIG := flow/chan/config_lp.mk

power_chan_sources = $(sort $(wildcard $(POWER_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(POWER_SRC)/rtl/chan/*.sv))
power_top_sources  = $(power_chan_sources) $(sort $(wildcard $(POWER_SRC)/rtl/top/*.sv))

.PHONY: power-src power-chan-place power-chan-flow power-chan power-top-place power-top

# Patched copy: the 2.1 copy, then the patches, and design descriptions of 2.2
power-src: $(POWER_BUILD)/src.done

$(POWER_BUILD)/src.key: eco-stamps $(METAL_BUILD)/src.done
	$(call chan_stamp,,$(METAL_BUILD)/src.key $(POWER_PATCHES) metal/design_metal.py grade/design_grade.py eco/design_copy.py)

$(POWER_BUILD)/src.done: $(POWER_BUILD)/src.key
	@echo "== release $(POWER_RELEASE) sources"
	rm -rf $(POWER_SRC) && mkdir -p $(POWER_BUILD) && cp -r $(METAL_SRC) $(POWER_SRC)
	for patch in $(POWER_PATCHES); do \
	  [ ! -s $$patch ] || patch -p1 -N -s --no-backup-if-mismatch -d $(POWER_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	python3 metal/design_metal.py $(POWER_SRC) design.json $(POWER_BUILD)/tdec_top.json
	python3 metal/design_metal.py $(POWER_SRC) designs/tdec_chan.json $(POWER_BUILD)/tdec_chan.json
	@touch $@

# Partition: the grade's flow on the 2.2 sources, in a build folder of its own
POWER_CHAN_BUILD := $(POWER_BUILD)/chan_flow
POWER_CHAN_WORDS = CHAN_BUILD=$(POWER_CHAN_BUILD) CHAN_SDC=$(POWER_CHAN_SDC) CHAN_CONFIG=$(POWER_CHAN_CONFIG) \
  CHAN_SOURCES="$(power_chan_sources)" CHAN_THREADS=$(POWER_THREADS) CHAN_GATE_SIZES="$(POWER_CHAN_GATES)" \
  CHAN_LAYOUT_HOOKS="$(CHAN_LAYOUT_HOOKS) flow/chan/config_1g.mk flow/chan/config_lp.mk $(power_chan_config)" \
  CHAN_PLACE_HOOKS="$(CHAN_PLACE_HOOKS) flow/chan/config_1g.mk flow/chan/config_lp.mk $(power_chan_config) flow/spares.tcl"
power_chan_config = $(filter-out flow/chan/config_lp.mk,$(POWER_CHAN_CONFIG))
POWER_CHAN_GATES :=

power-chan-place: $(POWER_BUILD)/src.done
	$(MAKE) --no-print-directory $(POWER_CHAN_WORDS) chan-place

power-chan-flow: $(POWER_BUILD)/src.done
	$(MAKE) --no-print-directory $(POWER_CHAN_WORDS) chan-flow

power-chan: $(POWER_BUILD)/src.done
	$(MAKE) --no-print-directory $(POWER_CHAN_WORDS) chan-views

# Top: the grade's flow with the 2.2 partition's views, and trees on the clock gates
POWER_TOP_BUILD := $(POWER_BUILD)/top_flow
POWER_TOP_WORDS = TOP_BUILD=$(POWER_TOP_BUILD) TOP_SDC=$(GRADE_TOP_SDC) TOP_SOURCES="$(power_top_sources)" \
  TOP_CONFIG=flow/top/config_lp.mk TOP_THREADS=$(POWER_THREADS) \
  TOP_FLOORPLAN_HOOKS="$(TOP_FLOORPLAN_HOOKS) flow/top/config_1g.mk flow/top/config_lp.mk" \
  TOP_PLACE_HOOKS="$(TOP_PLACE_HOOKS) flow/top/config_1g.mk flow/spares.tcl" \
  TOP_CTS_HOOKS="$(TOP_CTS_HOOKS) flow/top/clock_gates.tcl flow/top/gate_balance.tcl" \
  TOP_CHAN_VIEWS=$(POWER_CHAN_BUILD)/views TOP_CHAN_GDS=$(POWER_CHAN_BUILD)/final/tdec_chan.gds \
  TOP_SIGNOFF_OUT=build/signoff/$(POWER_TOP)

power-top-place: $(POWER_BUILD)/src.done
	$(MAKE) --no-print-directory $(POWER_TOP_WORDS) top-place

power-top: power-chan
	$(MAKE) --no-print-directory $(POWER_TOP_WORDS) top-final

# Equivalence of both 2.2 netlists with the 2.1 RTL, each added clock gate taken as the enable of
# its flops
POWER_EQUIV        := $(POWER_BUILD)/equiv
POWER_EQUIV_TOOLS  := $(TOOLS_DIR)/equivalence.sh $(TOOLS_DIR)/equivalence_job.yaml.in
POWER_CHAN_SYNTH   := $(POWER_CHAN_BUILD)/synth/tdec_chan.v
POWER_CHAN_STAGES  := $(POWER_CHAN_BUILD)/synth/stages
POWER_CHAN_PLACED  := $(POWER_CHAN_BUILD)/placed/tdec_chan.v
POWER_CHAN_CLOCKS  := core_clk rx_clk scan_clk
POWER_TOP_NETLIST  := $(POWER_TOP_BUILD)/synth/tdec_top.v
POWER_TOP_STAGES   := $(POWER_TOP_BUILD)/synth/stages
POWER_TOP_CLOCKS   := core_clk cfg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 scan_clk

# The top's netlist must agree with its RTL whatever the RTL's x's (defaults of selectors) hold.
# The top's flow has no proof of its own, so its synthesized netlist is proved here, with the
# partitions as black boxes.
POWER_CHAN_EQUIV_OPTIONS := gates=enables
POWER_TOP_EQUIV_OPTIONS  := gates=enables box=tdec_chan x=strict

# VERSION reads the layout revision, the one change of function in 2.2, so the top's reference is
# the 2.1 RTL with the revision of 2.2
POWER_EQUIV_REGS := $(POWER_EQUIV)/rtl/tdec_regs.sv
power_equiv_top_sources = $(filter-out %/tdec_regs.sv,$(metal_top_sources)) $(POWER_EQUIV_REGS)

.PHONY: power-equiv

power-equiv: $(POWER_EQUIV)/chan_synth.done $(POWER_EQUIV)/chan_placed.done $(POWER_EQUIV)/top.done

# The partition is proved in two steps, the synthesized netlist against the RTL and the placed
# netlist against the synthesized one. A single proof of the placed netlist against the 2.1 RTL
# found no relation between the registers in 13 minutes, while each step takes under a minute.
$(POWER_EQUIV)/chan_synth.key: eco-stamps $(METAL_BUILD)/src.done $(POWER_CHAN_BUILD)/place.done
	$(call chan_stamp,$(TOOL_VERSIONS) $(POWER_CHAN_CLOCKS) $(POWER_CHAN_EQUIV_OPTIONS),$(metal_chan_sources) $(POWER_CHAN_SYNTH) \
	  $(wildcard $(POWER_CHAN_STAGES)/*) $(POWER_EQUIV_TOOLS))

$(POWER_EQUIV)/chan_synth.done: $(POWER_EQUIV)/chan_synth.key
	@echo "== tdec_chan synthesized netlist of release 2.2 against the 2.1 RTL"
	$(call equivalence,tdec_chan,$(metal_chan_sources),$(POWER_CHAN_SYNTH),$(CHAN_MACROS),$(POWER_CHAN_CLOCKS),$(POWER_CHAN_STAGES),$(@D)/chan_synth,$(POWER_THREADS),$(POWER_CHAN_EQUIV_OPTIONS))
	@touch $@

$(POWER_EQUIV)/chan_placed.key: eco-stamps $(POWER_CHAN_BUILD)/place.done
	$(call chan_stamp,$(TOOL_VERSIONS) $(POWER_CHAN_CLOCKS),$(POWER_CHAN_SYNTH) $(POWER_CHAN_PLACED) \
	  $(wildcard $(POWER_CHAN_STAGES)/*) $(POWER_EQUIV_TOOLS))

$(POWER_EQUIV)/chan_placed.done: $(POWER_EQUIV)/chan_placed.key
	@echo "== tdec_chan placed netlist of release 2.2 against its synthesized netlist"
	$(call equivalence,tdec_chan,$(POWER_CHAN_SYNTH),$(POWER_CHAN_PLACED),$(CHAN_MACROS),$(POWER_CHAN_CLOCKS),$(POWER_CHAN_STAGES),$(@D)/chan_placed,$(POWER_THREADS),reference=netlist)
	@touch $@

# Copy the 2.1 register file with the revision line of 2.2, which must be found once in each
$(POWER_EQUIV_REGS): $(METAL_BUILD)/src.done $(POWER_BUILD)/src.done
	@echo "== 2.1 register file with the layout revision of 2.2"
	@mkdir -p $(@D)
	@awk 'FNR == NR { if (/LAYOUT_REVISION +=/) { revision = $$0; found++ } next } \
	  /LAYOUT_REVISION +=/ { $$0 = revision; changed++ } { print } END { exit !(found == 1 && changed == 1) }' \
	  $(POWER_SRC)/rtl/top/tdec_regs.sv $(METAL_SRC)/rtl/top/tdec_regs.sv > $@.new \
	  || { echo "no single layout revision to carry into the reference"; exit 1; }
	@diff $(METAL_SRC)/rtl/top/tdec_regs.sv $@.new | grep '^[<>]' || true
	@mv $@.new $@

$(POWER_EQUIV)/top.key: eco-stamps $(POWER_EQUIV_REGS) $(POWER_TOP_BUILD)/floorplan.done
	$(call chan_stamp,$(TOOL_VERSIONS) $(POWER_TOP_CLOCKS) $(POWER_TOP_EQUIV_OPTIONS),$(power_equiv_top_sources) $(POWER_TOP_NETLIST) \
	  $(wildcard $(POWER_TOP_STAGES)/*) $(POWER_EQUIV_TOOLS))

$(POWER_EQUIV)/top.done: $(POWER_EQUIV)/top.key
	@echo "== tdec_top synthesized netlist of release 2.2 against the 2.1 RTL"
	$(call equivalence,tdec_top,$(power_equiv_top_sources),$(POWER_TOP_NETLIST),$(TOP_MACROS),$(POWER_TOP_CLOCKS),$(POWER_TOP_STAGES),$(@D)/top,$(POWER_THREADS),$(POWER_TOP_EQUIV_OPTIONS))
	@touch $@

# Hand-off views and the project's checks of the 2.2 hierarchy, with the recovery's setup floor
POWER_SETUP_FLOOR_PS := 25
POWER_VIEW_WORDS = $(POWER_CHAN_WORDS) $(POWER_TOP_WORDS) VIEWS=$(POWER_BUILD)/views CHAN_VIEWS=$(POWER_CHAN_BUILD)/views \
  VIEWS_CHAN_SDCS="func:$(POWER_CHAN_SDC) shift:constraints/tdec_chan.shift.sdc" \
  VIEWS_TOP_SDCS="func:$(GRADE_TOP_SDC) shift:constraints/tdec_top.shift.sdc"
POWER_CHECK_WORDS = $(POWER_VIEW_WORDS) CHECKS_BUILD=$(POWER_BUILD)/checks SHIFT_PROOF_BUILD=$(POWER_BUILD)/shift_proof \
  CHAN_FINAL_DEF=$(POWER_CHAN_BUILD)/final/tdec_chan.def TOP_FINAL_DEF=$(POWER_TOP_BUILD)/final/tdec_top.def \
  CHECKS_CHAN_DEF=$(POWER_CHAN_BUILD)/final/tdec_chan.def CHECKS_TOP_DEF=$(POWER_TOP_BUILD)/final/tdec_top.def \
  CHECKS_CHAN_FLOORPLAN=$(POWER_CHAN_BUILD)/results/asap7/tdec_chan/base/2_floorplan.odb \
  CHECKS_CHAN_PLACED=$(POWER_CHAN_BUILD)/placed/tdec_chan.def \
  CHECKS_CHAN_CHAINS=$(POWER_CHAN_BUILD)/reports/asap7/tdec_chan/base/scan_chains.txt \
  CHECKS_TOP_CHAINS=$(POWER_TOP_BUILD)/reports/asap7/tdec_top/base/scan_chains.txt \
  CHECKS_SIGNOFF_TOP=$(SIGNOFF_OUT)/$(POWER_TOP) CHECKS_SIGNOFF_CHAN=$(SIGNOFF_OUT)/$(POWER_CHAN) \
  CHECKS_RTL_ROOT=$(POWER_SRC) CHECKS_CHAN_FUNC_SDC=$(POWER_CHAN_SDC) CHECKS_TOP_FUNC_SDC=$(GRADE_TOP_SDC) \
  CHECKS_SETUP_FLOOR_PS=$(POWER_SETUP_FLOOR_PS) UTIL_TARGET=none

.PHONY: power-views power-checks power-signoff power-clock power-gates power-gates-bad power-table power-picture

# core_clk insertion and skew across the hierarchy
power-clock: $(POWER_TOP_BUILD)/final.done
	$(MAKE) --no-print-directory $(POWER_CHECK_WORDS) check-clock-tree

power-views: $(POWER_TOP_BUILD)/final.done
	$(MAKE) --no-print-directory $(POWER_VIEW_WORDS) views

# The grade's checks, then each added clock gate against its enable and its bank's accesses
power-checks: $(POWER_TOP_BUILD)/final.done
	$(MAKE) --no-print-directory $(POWER_CHECK_WORDS) -k checks
	$(MAKE) --no-print-directory power-gates

# Sign-off of the partition, then of the top with the partition's views
power-signoff: $(POWER_TOP_BUILD)/final.done
	signoff run signoff/$(POWER_CHAN).toml --out $(SIGNOFF_OUT)/$(POWER_CHAN) -j 8 --record
	signoff run signoff/$(POWER_TOP).toml --out $(SIGNOFF_OUT)/$(POWER_TOP) -j 8 --record

# Every clock gate of both levels against its enable and its bank's accesses in the workload
POWER_GATES := $(POWER_BUILD)/gates

power-gates:
	@mkdir -p $(POWER_GATES)
	@status=0; for level in $(POWER_CHAN) $(POWER_TOP); do \
	  python3 flow/power/gate_check.py $(SIGNOFF_OUT)/$$level $(SIGNOFF_OUT)/$$level/layout/final.v \
	    $(POWER_GATES)/$$level.txt > $(POWER_GATES)/$$level.log 2>&1 || { tail -5 $(POWER_GATES)/$$level.log; status=1; }; \
	  grep -E "^(Result|Largest)" $(POWER_GATES)/$$level.txt; \
	done; exit $$status

# The same check on activity made bad on purpose, which it must fail
power-gates-bad:
	flow/power/gate_check_bad.sh $(SIGNOFF_OUT)/$(POWER_CHAN) $(SIGNOFF_OUT)/$(POWER_CHAN)/layout/final.v $(POWER_GATES)/bad_chan

# Spare cell tables of the specification, from the 2.2 layouts, whose spares are all free
power-spares: $(POWER_TOP_BUILD)/final.done
	python3 flow/spare_table.py --def $(POWER_CHAN_BUILD)/final/tdec_chan.def --level tdec_chan --out $(POWER_SPARES)/grade_spares_chan.rst
	python3 flow/spare_table.py --def $(POWER_TOP_BUILD)/final/tdec_top.def --level tdec_top --out $(POWER_SPARES)/grade_spares_top.rst

# Routed pictures of both levels with the clock gates marked
POWER_PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

power-picture: $(POWER_TOP_BUILD)/final.done
	$(POWER_PICTURE_PYTHON) flow/power/picture.py $(POWER_CHAN_BUILD)/final/tdec_chan.def $(POWER_PICTURES)_chan_layout.png \
	  "tdec_chan, release $(POWER_RELEASE)" $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(addsuffix .lef,$(CHAN_MACROS)))
	$(POWER_PICTURE_PYTHON) flow/power/picture.py $(POWER_TOP_BUILD)/final/tdec_top.def $(POWER_PICTURES)_top_layout.png \
	  "tdec_top, release $(POWER_RELEASE)" $(POWER_CHAN_BUILD)/views/tdec_chan.lef $(FLOW_HOME)/platforms/asap7/lef/$(TOP_MACROS).lef

# Power record of 2.2 by group, unit and SRAM, from its sign-off runs
power-table:
	python3 flow/power/power_table.py --release $(POWER_RELEASE) --source "the sign-off runs of the build" \
	  --level chan $(SIGNOFF_OUT)/$(POWER_CHAN) $(SIGNOFF_OUT)/$(POWER_CHAN)/layout/final.v signoff/tdec_chan_lp.limits.toml \
	  --level top $(SIGNOFF_OUT)/$(POWER_TOP) $(SIGNOFF_OUT)/$(POWER_TOP)/layout/final.v signoff/tdec_top_lp.limits.toml \
	  --rst $(POWER_TABLE)_$(subst .,_,$(POWER_RELEASE)).rst --json $(POWER_TABLE)_$(subst .,_,$(POWER_RELEASE)).json
