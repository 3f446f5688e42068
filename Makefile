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
include tools/reach.mk

SIGNOFF_OUT := build/signoff
CI_CHECKS   := lock,design,bench,coverage,mutants

.PHONY: test model-test cases-check bench-chan bench-top bench-top-misses bench-eco bench-eco-1.1 bench-grade ci ci-function-chan \
  ci-function-top early-chan early-top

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

test: model-test cases-check bench-chan bench-top

# Function checks of the sign-off command on each level
ci-function-chan:
	signoff run signoff/tdec_chan.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci_chan -j 4

ci-function-top:
	signoff run signoff/tdec_top.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci_top -j 4

# Constraints and taps before routing
early-chan: $(CHAN_BUILD)/place.done
	signoff run signoff/tdec_chan.toml --early $(CHAN_PLACED)/tdec_chan.def --out $(SIGNOFF_OUT)/early_chan

early-top: $(TOP_NETLIST)
	signoff run signoff/tdec_top.toml --early $(TOP_NETLIST) --out $(SIGNOFF_OUT)/early_top

# Run every stage even after a failed one, and fail at the end
ci:
	@status=0; \
	  $(MAKE) -k model-test cases-check || status=1; \
	  $(MAKE) -k -j 3 --output-sync=target ci-function-chan ci-function-top grade-chan-flow || status=1; \
	  $(MAKE) -k -j 4 --output-sync=target grade-early-chan early-top ci-eco-chan ci-eco-top || status=1; \
	  $(MAKE) -k -j 2 --output-sync=target grade-sdc-check ci-grade-chan ci-grade-top || status=1; \
	  exit $$status

# The layouts of release 1.2 without their sign-off, then both levels of the 1.0 GHz grade from
# its sources to GDS, the sign-off command on the grade, and the project's views and checks of the
# grade's hierarchy
.PHONY: signoff signoff-1.2
signoff:
	$(MAKE) --no-print-directory chan-views
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory grade-top grade-picture grade-spares
	$(MAKE) --no-print-directory grade-signoff
	$(MAKE) --no-print-directory grade-views
	$(MAKE) --no-print-directory grade-checks

# Release 1.2: every level as released in 1.1, its ECO, the sign-off command on both ECO
# configurations, and the project's views and checks of the patched hierarchy
signoff-1.2:
	$(MAKE) --no-print-directory chan-views chan-picture
	$(MAKE) --no-print-directory top-final top-picture
	$(MAKE) --no-print-directory eco-top eco-picture
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory eco-views
	$(MAKE) --no-print-directory eco-checks
