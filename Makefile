# TDEC build

SHELL := /bin/bash
.DEFAULT_GOAL := test

# The top's supply sources, which the integration guide's tables read, are in its shared
# sign-off settings
INTEGRATION_TOML ?= signoff/tdec_top.common.toml

include tools/tools.mk
include tools/sim.mk
include checks/checks.mk
include flow/chan/flow.mk
include flow/top/flow.mk
include flow/views.mk
include checks/shift_exceptions.mk
include flow/top/integration.mk
include eco/eco.mk
include grade/grade.mk
include metal/metal.mk
include power/power.mk
include fix/fix.mk
include mend/mend.mk
include retry/retry.mk
include tools/reach.mk

SIGNOFF_OUT := build/signoff
CI_CHECKS   := lock,design,bench,coverage,mutants

.PHONY: test model-test cases-check bench-chan bench-top bench-top-misses bench-eco bench-eco-1.1 bench-grade bench-metal \
  bench-metal-2.0 bench-power ci ci-function-chan ci-function-top early-chan early-top

# Reference model
model-test:
	@echo "== reference model self-tests"
	python3 -m unittest discover -s tests/gen

# Regenerate every case into the build folder and compare with the committed vectors
cases-check:
	@echo "== generated cases"
	@rm -rf build/cases && mkdir -p build/cases
	@for case in tests/cases/*/; do \
	  name=$$(basename $$case); cp -r $$case build/cases/$$name; \
	  python3 tests/gen/make_case.py build/cases/$$name > /dev/null || exit 1; \
	  for file in $$case*.hex; do \
	    sed 1d $$file | cmp -s - <(sed 1d build/cases/$$name/$$(basename $$file)) \
	      || { echo "$$file differs from its generator's output"; exit 1; }; \
	  done; \
	done
	@echo "every case equals its generator's output"

# Testbenches in the simulator
bench-chan: $(call sim_bench_stamp,chan)
bench-top: $(call sim_bench_stamp,top)
bench-top-misses: sim-bench-top-misses
bench-eco: sim-bench-eco
bench-eco-1.1: sim-bench-eco-1.1
bench-grade: sim-bench-grade
bench-metal: sim-bench-metal
bench-metal-2.0: sim-bench-metal-2.0
bench-power: sim-bench-power

test: model-test cases-check bench-chan bench-top

# Function checks of the sign-off command on each level of release 1.1
ci-function-chan:
	signoff run signoff/tdec_chan.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci_chan -j 4

ci-function-top:
	signoff run signoff/tdec_top.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci_top -j 4

# Constraints and taps before routing, release 1.1
early-chan: $(CHAN_BUILD)/place.done
	signoff run signoff/tdec_chan.toml --early $(CHAN_PLACED)/tdec_chan.def --out $(SIGNOFF_OUT)/early_chan

early-top: $(TOP_NETLIST)
	signoff run signoff/tdec_top.toml --early $(TOP_NETLIST) --out $(SIGNOFF_OUT)/early_top

# Lock and design checks of the earlier releases' configurations, whose RTL is frozen and signed off
EARLIER_CONFIGS := tdec_chan tdec_top tdec_chan_eco tdec_top_eco tdec_chan_1g tdec_top_1g tdec_chan_metal tdec_top_metal \
  tdec_chan_lp tdec_top_lp tdec_chan_fix tdec_top_fix tdec_chan_mend tdec_top_mend
EARLIER_CHECKS  := $(addprefix ci-earlier-,$(EARLIER_CONFIGS))

.PHONY: $(EARLIER_CHECKS) metal-early-top metal-model-test

$(EARLIER_CHECKS): ci-earlier-%: power-src fix-src mend-src
	signoff run signoff/$*.toml --only lock,design --out $(SIGNOFF_OUT)/ci_$* -j 2

# Function checks of the sign-off command on both levels of release 2.2
.PHONY: ci-power-chan ci-power-top power-early-chan power-early-top

ci-power-chan: power-src
	signoff run signoff/tdec_chan_lp.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci_chan_lp -j 4

ci-power-top: power-src
	signoff run signoff/tdec_top_lp.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci_top_lp -j 8

# Constraints and taps of the 2.2 partition on its placed layout, and the 2.2 top's constraints on
# its netlist
power-early-chan: power-chan-flow
	signoff run signoff/$(POWER_CHAN).toml --early $(POWER_CHAN_BUILD)/placed/tdec_chan.def --out $(SIGNOFF_OUT)/early_$(POWER_CHAN)

# The partitions have no timing view here, so the netlist does not depend on the order of the build.
power-early-top: power-src
	$(MAKE) --no-print-directory TOP_BUILD=$(POWER_BUILD)/top_synth TOP_SDC=$(GRADE_TOP_SDC) TOP_SOURCES="$(power_top_sources)" \
	  TOP_THREADS=$(POWER_THREADS) TOP_CHAN_VIEWS=$(POWER_BUILD)/no_views top-synth
	signoff run signoff/$(POWER_TOP).toml --early $(POWER_BUILD)/top_synth/synth/tdec_top.v --out $(SIGNOFF_OUT)/early_$(POWER_TOP)

# Constraints of the 2.1 top on its resynthesized netlist
metal-early-top: $(METAL_BUILD)/top_synth.done
	signoff run signoff/tdec_top_metal.toml --early $(METAL_TOP_NETLIST) --out $(SIGNOFF_OUT)/early_top_metal

# Reference model of releases 2.1 and 2.2, whose function is the same
metal-model-test: metal-src
	@echo "== release 2.1 reference model self-tests"
	cd $(METAL_SRC) && python3 -m unittest discover -s tests/gen

# Run every stage even after a failed one, and fail at the end
ci:
	@status=0; \
	  $(MAKE) -k model-test cases-check metal-model-test bench-fix-2.2 bench-mend-2.3 bench-retry-2.4 || status=1; \
	  $(MAKE) -k -j 3 --output-sync=target ci-retry-chan ci-retry-top retry-chan-flow || status=1; \
	  $(MAKE) -k -j 2 --output-sync=target retry-early grade-sdc-check || status=1; \
	  $(MAKE) -k -j 6 --output-sync=target $(EARLIER_CHECKS) || status=1; \
	  exit $$status

# Release 2.5: the 2.0 layouts, whose ports, pins and outline its sign-off compares, then both levels
# of the 2.5 RTL to GDS on the flows of 2.2, their proof against the 2.5 RTL, their clocks measured,
# the sign-off command on both, the project's views and checks of the 2.5 hierarchy with the clock
# gate check, and the power record. Only this target writes committed files (spare tables,
# pictures, power record).
.PHONY: signoff signoff-2.4 signoff-2.3 signoff-2.2 signoff-2.1 signoff-2.0 signoff-1.2
signoff:
	$(MAKE) --no-print-directory grade-top
	$(MAKE) --no-print-directory retry-top
	$(MAKE) --no-print-directory retry-equiv
	$(MAKE) --no-print-directory retry-clock retry-spares retry-picture
	$(MAKE) --no-print-directory retry-signoff
	$(MAKE) --no-print-directory retry-views
	$(MAKE) --no-print-directory retry-checks
	$(MAKE) --no-print-directory retry-table

# Pictures and spare tables of the earlier releases, written under build/
EARLIER := build/earlier

# Release 2.4: the 2.0 layouts, both levels of the 2.4 RTL to GDS, their proof against the 2.4 RTL,
# the sign-off command on both, and the project's views and checks of the 2.4 hierarchy
EARLIER_MEND = POWER_SPARES=$(EARLIER)/2.4 MEND_PICTURES=$(EARLIER)/2.4/mend POWER_TABLE=$(EARLIER)/2.4/power

signoff-2.4:
	$(MAKE) --no-print-directory grade-top
	$(MAKE) --no-print-directory mend-top
	$(MAKE) --no-print-directory mend-equiv
	@mkdir -p $(EARLIER)/2.4
	$(MAKE) --no-print-directory $(EARLIER_MEND) mend-clock mend-spares mend-picture
	$(MAKE) --no-print-directory mend-signoff
	$(MAKE) --no-print-directory mend-views
	$(MAKE) --no-print-directory mend-checks
	$(MAKE) --no-print-directory $(EARLIER_MEND) mend-table

# Release 2.3: the 2.0 layouts, both levels of the 2.3 RTL to GDS, their proof against the 2.3 RTL,
# the sign-off command on both, and the project's views and checks of the 2.3 hierarchy
EARLIER_FIX = POWER_SPARES=$(EARLIER)/2.3 FIX_PICTURES=$(EARLIER)/2.3/fix POWER_TABLE=$(EARLIER)/2.3/power

signoff-2.3:
	$(MAKE) --no-print-directory grade-top
	$(MAKE) --no-print-directory fix-top
	$(MAKE) --no-print-directory fix-equiv
	@mkdir -p $(EARLIER)/2.3
	$(MAKE) --no-print-directory $(EARLIER_FIX) fix-clock fix-spares fix-picture
	$(MAKE) --no-print-directory fix-signoff
	$(MAKE) --no-print-directory fix-views
	$(MAKE) --no-print-directory fix-checks
	$(MAKE) --no-print-directory $(EARLIER_FIX) fix-table

# Release 2.2: the 2.0 layouts, both power-recovered levels to GDS, their proof against the 2.1 RTL,
# the sign-off command on both, and the project's views and checks of the 2.2 hierarchy
EARLIER_POWER = POWER_SPARES=$(EARLIER)/2.2 POWER_PICTURES=$(EARLIER)/2.2/power POWER_TABLE=$(EARLIER)/2.2/power

signoff-2.2:
	$(MAKE) --no-print-directory grade-top
	$(MAKE) --no-print-directory power-top
	$(MAKE) --no-print-directory power-equiv
	@mkdir -p $(EARLIER)/2.2
	$(MAKE) --no-print-directory $(EARLIER_POWER) power-clock power-spares power-picture
	$(MAKE) --no-print-directory power-signoff
	$(MAKE) --no-print-directory power-views
	$(MAKE) --no-print-directory power-checks
	$(MAKE) --no-print-directory $(EARLIER_POWER) power-table

# Release 2.1: both levels of the 1.0 GHz grade to GDS without their sign-off, the metal-only ECO on
# each, the sign-off command on both, and the project's views and checks of the 2.1 hierarchy
signoff-2.1:
	$(MAKE) --no-print-directory grade-top
	$(MAKE) --no-print-directory metal-top
	$(MAKE) --no-print-directory metal-clock metal-spare-paths
	@mkdir -p $(EARLIER)/2.1
	python3 flow/spare_table.py --def $(METAL_CHAN_FINAL)/tdec_chan.def --level tdec_chan --used 2.1 --out $(EARLIER)/2.1/grade_spares_chan.rst
	python3 flow/spare_table.py --def $(METAL_TOP_FINAL)/tdec_top.def --level tdec_top --used 2.1 --out $(EARLIER)/2.1/grade_spares_top.rst
	$(METAL_PICTURE_PYTHON) flow/metal/picture.py $(METAL_CHAN_FINAL)/tdec_chan.def $(METAL_CHAN)/eco/changed_nets.txt \
	  $(EARLIER)/2.1/metal_chan_layout.png $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(addsuffix .lef,$(CHAN_MACROS)))
	$(METAL_PICTURE_PYTHON) flow/metal/picture.py $(METAL_TOP_FINAL)/tdec_top.def $(METAL_TOP)/eco/changed_nets.txt \
	  $(EARLIER)/2.1/metal_top_layout.png $(METAL_CHAN_VIEWS)/tdec_chan.lef $(FLOW_HOME)/platforms/asap7/lef/$(TOP_MACROS).lef
	$(MAKE) --no-print-directory metal-signoff
	$(MAKE) --no-print-directory metal-views
	$(MAKE) --no-print-directory metal-checks

# Release 2.0: the layouts of release 1.2, whose pins and outline the grade keeps, then both levels
# of the grade, its sign-off, views and checks
signoff-2.0:
	$(MAKE) --no-print-directory chan-views
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory grade-top
	@mkdir -p $(EARLIER)/2.0
	QT_QPA_PLATFORM=offscreen CHAN_DEF=$(GRADE_CHAN_BUILD)/final/tdec_chan.def CHAN_PICTURE=$(EARLIER)/2.0/grade_chan_layout.png \
	  openroad -exit -no_init flow/chan/picture.tcl
	$(MAKE) --no-print-directory $(GRADE_TOP_WORDS) TOP_PICTURE_FILE=$(EARLIER)/2.0/grade_top_layout.png top-picture
	python3 flow/spare_table.py --def $(GRADE_CHAN_BUILD)/final/tdec_chan.def --level tdec_chan --out $(EARLIER)/2.0/grade_spares_chan.rst
	python3 flow/spare_table.py --def $(GRADE_TOP_BUILD)/final/tdec_top.def --level tdec_top --out $(EARLIER)/2.0/grade_spares_top.rst
	$(MAKE) --no-print-directory grade-signoff
	$(MAKE) --no-print-directory grade-views
	$(MAKE) --no-print-directory grade-checks

# Release 1.2: every level as released in 1.1, its ECO, the sign-off command on both ECO
# configurations, and the project's views and checks of the patched hierarchy
signoff-1.2:
	$(MAKE) --no-print-directory chan-views
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory eco-top
	@mkdir -p $(EARLIER)/1.2
	QT_QPA_PLATFORM=offscreen CHAN_DEF=$(CHAN_FINAL)/tdec_chan.def CHAN_PICTURE=$(EARLIER)/1.2/chan_layout.png \
	  openroad -exit -no_init flow/chan/picture.tcl
	$(MAKE) --no-print-directory TOP_PICTURE_FILE=$(EARLIER)/1.2/top_layout.png top-picture
	$(ECO_PICTURE_PYTHON) flow/chan/eco_picture.py $(ECO_CHAN_FINAL)/tdec_chan.def $(CHAN_FINAL)/tdec_chan.def \
	  $(EARLIER)/1.2/eco_chan_layout.png $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(addsuffix .lef,$(CHAN_MACROS)))
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory eco-views
	$(MAKE) --no-print-directory eco-checks
