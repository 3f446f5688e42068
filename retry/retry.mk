# Release 2.5: writes cut by a core reset are performed once
#
# The 2.4 sources with the patches below on top, laid out anew with the flows, floorplan, clock gate
# trees and partition constraints of 2.4.

RETRY_BUILD    := build/retry
RETRY_SRC      := $(RETRY_BUILD)/src
RETRY_PATCHES  := retry/rtl.patch retry/tests.patch
RETRY_PICTURES := runs/retry
RETRY_WORDS     = POWER_BUILD=$(RETRY_BUILD) POWER_PATCHES="$(POWER_PATCHES) $(FIX_PATCHES) $(MEND_PATCHES) $(RETRY_PATCHES)" \
  POWER_RELEASE=2.5 POWER_CHAN=tdec_chan_retry POWER_TOP=tdec_top_retry POWER_PICTURES=$(RETRY_PICTURES) \
  POWER_CHAN_SDC=$(MEND_CHAN_SDC) POWER_CHAN_CONFIG=flow/chan/config_mend.mk

RETRY_STEPS := src chan-place chan-flow chan top-place top clock views checks signoff gates gates-bad spares picture table \
  early-chan early-top
RETRY_TARGETS := $(addprefix retry-,$(RETRY_STEPS))

.PHONY: $(RETRY_TARGETS) retry-early retry-equiv ci-retry-chan ci-retry-top bench-retry bench-retry-2.4

$(RETRY_TARGETS): retry-%:
	$(MAKE) --no-print-directory $(RETRY_WORDS) power-$*

# The copy first, once, so that steps run side by side do not write it together
$(filter-out retry-src,$(RETRY_TARGETS)): retry-src
retry-src: mend-src

# Both early checks in one make, since two makes side by side would both rewrite the content stamps
retry-early: retry-src
	$(MAKE) --no-print-directory $(RETRY_WORDS) -k -j 2 --output-sync=target power-early-chan power-early-top

# Function checks of the sign-off command on both levels
ci-retry-chan: retry-src
	signoff run signoff/tdec_chan_retry.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci_chan_retry -j 4

ci-retry-top: retry-src
	signoff run signoff/tdec_top_retry.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci_top_retry -j 8

# Equivalence of both netlists with the 2.5 RTL: the partition's flow proves its placed netlist, and
# the top's synthesized netlist is proved here with the partitions as black boxes
RETRY_EQUIV       := $(RETRY_BUILD)/proof
RETRY_TOP_NETLIST := $(RETRY_BUILD)/top_flow/synth/tdec_top.v
RETRY_TOP_STAGES  := $(RETRY_BUILD)/top_flow/synth/stages
retry_top_sources  = $(sort $(wildcard $(RETRY_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(RETRY_SRC)/rtl/chan/*.sv)) \
  $(sort $(wildcard $(RETRY_SRC)/rtl/top/*.sv))

retry-equiv: retry-chan-flow $(RETRY_EQUIV)/top.done

$(RETRY_EQUIV)/top.key: eco-stamps $(RETRY_BUILD)/top_flow/floorplan.done
	$(call chan_stamp,$(TOOL_VERSIONS) $(POWER_TOP_CLOCKS) $(FIX_TOP_EQUIV_OPTIONS),$(retry_top_sources) $(RETRY_TOP_NETLIST) \
	  $(wildcard $(RETRY_TOP_STAGES)/*) $(POWER_EQUIV_TOOLS))

$(RETRY_EQUIV)/top.done: $(RETRY_EQUIV)/top.key
	@echo "== tdec_top synthesized netlist of release 2.5 against its RTL"
	$(call equivalence,tdec_top,$(retry_top_sources),$(RETRY_TOP_NETLIST),$(TOP_MACROS),$(POWER_TOP_CLOCKS),$(RETRY_TOP_STAGES),$(@D)/top,$(POWER_THREADS),$(FIX_TOP_EQUIV_OPTIONS))
	@touch $@

# Benches of 2.5 on the 2.5 RTL, and the runs that show the repair on the 2.4 RTL, where they fail
bench-retry: retry-src
	@echo "== release 2.5 testbenches on the 2.5 RTL"
	@status=0; \
	  tools/run_bench.sh $(RETRY_BUILD)/tdec_chan.json $(SIM_BUILD)/retry_chan || status=1; \
	  tools/run_bench.sh $(RETRY_BUILD)/tdec_top.json $(SIM_BUILD)/retry_top || status=1; \
	  exit $$status

bench-retry-2.4: retry-src mend-src
	@echo "== release 2.5 runs that show its repair, on the 2.4 RTL, where each must fail"
	python3 metal/design_metal.py $(RETRY_SRC) design.json $(RETRY_BUILD)/tdec_top_rtl24.json $(MEND_SRC)
	python3 metal/design_metal.py $(RETRY_SRC) designs/tdec_chan.json $(RETRY_BUILD)/tdec_chan_rtl24.json $(MEND_SRC)
	@mkdir -p $(SIM_BUILD)
	tools/run_bench.sh --misses retry/fault_runs.chan.txt $(RETRY_BUILD)/tdec_chan_rtl24.json $(SIM_BUILD)/retry24_chan \
	  | tee $(SIM_BUILD)/retry24_chan.txt
	tools/run_bench.sh --misses retry/fault_runs.top.txt $(RETRY_BUILD)/tdec_top_rtl24.json $(SIM_BUILD)/retry24_top \
	  | tee $(SIM_BUILD)/retry24_top.txt
	@grep -q "^0 passed, [1-9]" $(SIM_BUILD)/retry24_chan.txt || { echo "a channel run passes on the 2.4 RTL"; exit 1; }
	@grep -q "^0 passed, [1-9]" $(SIM_BUILD)/retry24_top.txt || { echo "a top run passes on the 2.4 RTL"; exit 1; }
