# Release 2.0: the 1.0 GHz grade of the block, in the outline and with the pins of release 1.2
#
# The grade's sources are the patched copy of release 1.2 with the grade's own RTL patch on top.
# Its layouts run the project's level flows with the variables below, whose release 1.2 values
# are those the flows set themselves, so that release 1.2 builds as before.

GRADE_BUILD   := build/grade
GRADE_SRC     := $(GRADE_BUILD)/src
GRADE_PATCHES := grade/rtl.patch
GRADE_THREADS := 8

GRADE_CHAN_SDC := constraints/tdec_chan_1g.func.sdc
GRADE_TOP_SDC  := constraints/tdec_top_1g.func.sdc

# Level sources of the grade, listed once its copy exists
grade_chan_sources = $(sort $(wildcard $(GRADE_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(GRADE_SRC)/rtl/chan/*.sv))
grade_top_sources  = $(grade_chan_sources) $(sort $(wildcard $(GRADE_SRC)/rtl/top/*.sv))

.PHONY: grade-src grade-sdc-check grade-chan-place grade-chan-flow

# Patched copy: release 1.2's copy, then the grade's patch, and design descriptions at 1.0 GHz
grade-src: $(GRADE_BUILD)/src.done

$(GRADE_BUILD)/src.key: eco-stamps $(ECO_BUILD)/src.done
	$(call chan_stamp,,$(ECO_BUILD)/src.key $(GRADE_PATCHES) grade/design_grade.py eco/design_copy.py)

$(GRADE_BUILD)/src.done: $(GRADE_BUILD)/src.key
	@echo "== grade sources"
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_BUILD) && cp -r $(ECO_SRC) $(GRADE_SRC)
	for patch in $(GRADE_PATCHES); do \
	  [ ! -s $$patch ] || patch -p1 -N -s --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	python3 grade/design_grade.py $(GRADE_SRC) design.json $(GRADE_BUILD)/tdec_top.json
	python3 grade/design_grade.py $(GRADE_SRC) designs/tdec_chan.json $(GRADE_BUILD)/tdec_chan.json
	@touch $@

# The grade's functional constraints equal their generator's output
grade-sdc-check:
	@python3 constraints/grade_sdc.py chan constraints/tdec_chan.func.sdc - | cmp -s - $(GRADE_CHAN_SDC) \
	  || { echo "$(GRADE_CHAN_SDC) differs from its generator's output"; exit 1; }
	@python3 constraints/grade_sdc.py top constraints/tdec_top.func.sdc - | cmp -s - $(GRADE_TOP_SDC) \
	  || { echo "$(GRADE_TOP_SDC) differs from its generator's output"; exit 1; }
	@python3 constraints/grade_sdc.py chan_mend constraints/tdec_chan.func.sdc - | cmp -s - constraints/tdec_chan_mend.func.sdc \
	  || { echo "constraints/tdec_chan_mend.func.sdc differs from its generator's output"; exit 1; }
	@echo "the grade's constraints equal their generator's output"

# Partition flow words: the grade's build folder, sources and constraints
# The routed ECO upsizes the clock gate of engine 1's quantizer registers, whose two leaves it
# drives over 43 um of wire, because their 63 sinks came 9 ps after every other leaf and set the
# core_clk skew across the hierarchy (105.0 ps against 100).
GRADE_CHAN_BUILD := $(GRADE_BUILD)/chan_flow
GRADE_CHAN_GATES := g_engine[1].u_engine.u_post.u_quant_gate.u_icg ICGx4_ASAP7_75t_SL
GRADE_CHAN_WORDS = CHAN_BUILD=$(GRADE_CHAN_BUILD) CHAN_SDC=$(GRADE_CHAN_SDC) CHAN_CONFIG=flow/chan/config_1g.mk \
  CHAN_SOURCES="$(grade_chan_sources)" CHAN_THREADS=$(GRADE_THREADS) CHAN_GATE_SIZES="$(GRADE_CHAN_GATES)" \
  CHAN_LAYOUT_HOOKS="$(CHAN_LAYOUT_HOOKS) flow/chan/config_1g.mk" \
  CHAN_PLACE_HOOKS="$(CHAN_PLACE_HOOKS) flow/chan/config_1g.mk flow/spares.tcl"

grade-chan-place: $(GRADE_BUILD)/src.done
	$(MAKE) --no-print-directory $(GRADE_CHAN_WORDS) chan-place

grade-chan-flow: $(GRADE_BUILD)/src.done
	$(MAKE) --no-print-directory $(GRADE_CHAN_WORDS) chan-flow

# Top flow words: the grade's build folder, sources, constraints and partition views
GRADE_TOP_BUILD      := $(GRADE_BUILD)/top_flow
GRADE_TOP_CHAN_VIEWS ?= $(GRADE_CHAN_BUILD)/views
GRADE_TOP_CHAN_GDS   ?= $(GRADE_CHAN_BUILD)/final/tdec_chan.gds
GRADE_TOP_WORDS = TOP_BUILD=$(GRADE_TOP_BUILD) TOP_SDC=$(GRADE_TOP_SDC) TOP_SOURCES="$(grade_top_sources)" \
  TOP_CONFIG=flow/top/config_1g.mk TOP_THREADS=$(GRADE_THREADS) \
  TOP_FLOORPLAN_HOOKS="$(TOP_FLOORPLAN_HOOKS) flow/top/config_1g.mk" TOP_PLACE_HOOKS="$(TOP_PLACE_HOOKS) flow/top/config_1g.mk flow/spares.tcl" \
  TOP_CHAN_VIEWS=$(GRADE_TOP_CHAN_VIEWS) TOP_CHAN_GDS=$(GRADE_TOP_CHAN_GDS) TOP_SIGNOFF_OUT=build/signoff/tdec_top_1g

.PHONY: grade-top-place
grade-top-place: $(GRADE_BUILD)/src.done
	$(MAKE) --no-print-directory $(GRADE_TOP_WORDS) top-place

.PHONY: grade-chan grade-top
grade-chan: $(GRADE_BUILD)/src.done
	$(MAKE) --no-print-directory $(GRADE_CHAN_WORDS) chan-views
grade-top: grade-chan
	$(MAKE) --no-print-directory $(GRADE_TOP_WORDS) top-final

# Layout pictures of both levels
.PHONY: grade-picture
grade-picture:
	QT_QPA_PLATFORM=offscreen CHAN_DEF=$(GRADE_CHAN_BUILD)/final/tdec_chan.def CHAN_PICTURE=runs/grade_chan_layout.png \
	  openroad -exit -no_init flow/chan/picture.tcl
	$(MAKE) --no-print-directory $(GRADE_TOP_WORDS) TOP_PICTURE_FILE=runs/grade_top_layout.png top-picture

# Hand-off views and the project's checks of the grade's hierarchy
GRADE_VIEW_WORDS = $(GRADE_CHAN_WORDS) $(GRADE_TOP_WORDS) VIEWS=$(GRADE_BUILD)/views CHAN_VIEWS=$(GRADE_CHAN_BUILD)/views \
  VIEWS_CHAN_SDCS="func:$(GRADE_CHAN_SDC) shift:constraints/tdec_chan.shift.sdc" \
  VIEWS_TOP_SDCS="func:$(GRADE_TOP_SDC) shift:constraints/tdec_top.shift.sdc"
GRADE_CHECK_WORDS = $(GRADE_VIEW_WORDS) CHECKS_BUILD=$(GRADE_BUILD)/checks SHIFT_PROOF_BUILD=$(GRADE_BUILD)/shift_proof \
  CHAN_FINAL_DEF=$(GRADE_CHAN_BUILD)/final/tdec_chan.def TOP_FINAL_DEF=$(GRADE_TOP_BUILD)/final/tdec_top.def \
  CHECKS_CHAN_DEF=$(GRADE_CHAN_BUILD)/final/tdec_chan.def CHECKS_TOP_DEF=$(GRADE_TOP_BUILD)/final/tdec_top.def \
  CHECKS_CHAN_FLOORPLAN=$(GRADE_CHAN_BUILD)/results/asap7/tdec_chan/base/2_floorplan.odb \
  CHECKS_CHAN_PLACED=$(GRADE_CHAN_BUILD)/placed/tdec_chan.def \
  CHECKS_CHAN_CHAINS=$(GRADE_CHAN_BUILD)/reports/asap7/tdec_chan/base/scan_chains.txt \
  CHECKS_TOP_CHAINS=$(GRADE_TOP_BUILD)/reports/asap7/tdec_top/base/scan_chains.txt \
  CHECKS_SIGNOFF_TOP=$(SIGNOFF_OUT)/tdec_top_1g CHECKS_SIGNOFF_CHAN=$(SIGNOFF_OUT)/tdec_chan_1g \
  CHECKS_RTL_ROOT=$(GRADE_SRC) CHECKS_CHAN_FUNC_SDC=$(GRADE_CHAN_SDC) CHECKS_TOP_FUNC_SDC=$(GRADE_TOP_SDC) \
  UTIL_TARGET=none

.PHONY: grade-views grade-checks grade-signoff
grade-views:
	$(MAKE) --no-print-directory $(GRADE_VIEW_WORDS) views

grade-checks:
	$(MAKE) --no-print-directory $(GRADE_CHECK_WORDS) -k checks

# Sign-off of the grade's partition, then of its top with the partition's views
grade-signoff:
	signoff run signoff/tdec_chan_1g.toml --out $(SIGNOFF_OUT)/tdec_chan_1g -j 8 --record
	signoff run signoff/tdec_top_1g.toml --out $(SIGNOFF_OUT)/tdec_top_1g -j 8 --record

# Spare cell tables of the specification, from the final layouts; a spare with an open input fails
.PHONY: grade-spares
grade-spares:
	python3 flow/spare_table.py --def $(GRADE_CHAN_BUILD)/final/tdec_chan.def --level tdec_chan --out doc/grade_spares_chan.rst
	python3 flow/spare_table.py --def $(GRADE_TOP_BUILD)/final/tdec_top.def --level tdec_top --out doc/grade_spares_top.rst

# Checks for CI: the grade's sources on each level, and the partition's constraints and taps on
# its placed layout
.PHONY: ci-grade-chan ci-grade-top grade-early-chan
ci-grade-chan: $(GRADE_BUILD)/src.done
	signoff run signoff/tdec_chan_1g.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_chan_1g -j 4

ci-grade-top: $(GRADE_BUILD)/src.done
	signoff run signoff/tdec_top_1g.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_top_1g -j 4

grade-early-chan: grade-chan-flow
	signoff run signoff/tdec_chan_1g.toml --early $(GRADE_CHAN_BUILD)/placed/tdec_chan.def --out $(SIGNOFF_OUT)/early_chan_1g

# Integration tables of the grade: its pin, lane and supply tables, which must equal those of the
# guide apart from the source lines, and its clock arrival table from the top's sign-off run
.PHONY: grade-integration-doc grade-integration-clocks
grade-integration-doc:
	@mkdir -p $(GRADE_BUILD)/integration
	python3 flow/top/pin_table.py --def $(GRADE_TOP_BUILD)/final/tdec_top.def --power $(INTEGRATION_TOML) \
	  --notch $(wordlist 3,4,$(TOP_OUTLINE)) --out $(GRADE_BUILD)/integration
	@for page in integration_pins integration_lanes integration_supply; do \
	  diff <(sed 1,2d doc/$$page.rst) <(sed 1,2d $(GRADE_BUILD)/integration/$$page.rst) > /dev/null \
	    || { echo "the grade's $$page table differs from the guide's"; exit 1; }; \
	done; echo "the grade's pin, lane and supply tables equal the guide's"
	python3 flow/top/arrival_table.py --report $(SIGNOFF_OUT)/tdec_top_1g/report.json --out doc/integration_arrivals_1g.rst

grade-integration-clocks:
	$(MAKE) --no-print-directory $(GRADE_CHECK_WORDS) INTEGRATION_BUILD=$(GRADE_BUILD)/integration integration-clocks
