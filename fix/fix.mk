# Release 2.3: repairs of the 2.2 RTL
#
# The 2.2 sources with the patches below on top, laid out anew with the flows, floorplan and clock
# gate trees of 2.2. Every step is a step of 2.2 with the names of 2.3.

FIX_BUILD   := build/fix
FIX_SRC     := $(FIX_BUILD)/src
FIX_PATCHES := fix/rtl.patch fix/tests.patch
FIX_PICTURES := runs/fix
FIX_WORDS    = POWER_BUILD=$(FIX_BUILD) POWER_PATCHES="$(POWER_PATCHES) $(FIX_PATCHES)" POWER_RELEASE=2.3 \
  POWER_CHAN=tdec_chan_fix POWER_TOP=tdec_top_fix POWER_PICTURES=$(FIX_PICTURES)

FIX_STEPS := src chan-place chan-flow chan top-place top clock views checks signoff gates gates-bad spares picture table \
  early-chan early-top
FIX_TARGETS := $(addprefix fix-,$(FIX_STEPS))

.PHONY: $(FIX_TARGETS) fix-equiv ci-fix-chan ci-fix-top

$(FIX_TARGETS): fix-%:
	$(MAKE) --no-print-directory $(FIX_WORDS) power-$*

# The copy first, once, so that steps run side by side do not write it together. The copy's own make
# rewrites the stamps of the earlier copies, so it runs after the 2.2 copy, never beside it.
$(filter-out fix-src,$(FIX_TARGETS)): fix-src
fix-src: power-src

# Both early checks in one make, since two makes side by side would both rewrite the content stamps
.PHONY: fix-early

fix-early: fix-src
	$(MAKE) --no-print-directory $(FIX_WORDS) -k -j 2 --output-sync=target power-early-chan power-early-top

# Function checks of the sign-off command on both levels. The top's mutants are the longest step of
# CI, so it takes the most jobs.
ci-fix-chan: fix-src
	signoff run signoff/tdec_chan_fix.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci_chan_fix -j 4

ci-fix-top: fix-src
	signoff run signoff/tdec_top_fix.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci_top_fix -j 8

# Equivalence of both netlists with the 2.3 RTL: the partition's flow proves its placed netlist, and
# the top's synthesized netlist is proved here with the partitions as black boxes
FIX_EQUIV       := $(FIX_BUILD)/proof
FIX_TOP_NETLIST := $(FIX_BUILD)/top_flow/synth/tdec_top.v
FIX_TOP_STAGES  := $(FIX_BUILD)/top_flow/synth/stages
FIX_TOP_EQUIV_OPTIONS := box=tdec_chan x=strict
fix_top_sources  = $(sort $(wildcard $(FIX_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(FIX_SRC)/rtl/chan/*.sv)) \
  $(sort $(wildcard $(FIX_SRC)/rtl/top/*.sv))

fix-equiv: fix-chan-flow $(FIX_EQUIV)/top.done

$(FIX_EQUIV)/top.key: eco-stamps $(FIX_BUILD)/top_flow/floorplan.done
	$(call chan_stamp,$(TOOL_VERSIONS) $(POWER_TOP_CLOCKS) $(FIX_TOP_EQUIV_OPTIONS),$(fix_top_sources) $(FIX_TOP_NETLIST) \
	  $(wildcard $(FIX_TOP_STAGES)/*) $(POWER_EQUIV_TOOLS))

$(FIX_EQUIV)/top.done: $(FIX_EQUIV)/top.key
	@echo "== tdec_top synthesized netlist of release 2.3 against its RTL"
	$(call equivalence,tdec_top,$(fix_top_sources),$(FIX_TOP_NETLIST),$(TOP_MACROS),$(POWER_TOP_CLOCKS),$(FIX_TOP_STAGES),$(@D)/top,$(POWER_THREADS),$(FIX_TOP_EQUIV_OPTIONS))
	@touch $@

# Benches of 2.3 on the 2.3 RTL, and the runs that show the repairs on the 2.2 RTL, where they fail
.PHONY: bench-fix bench-fix-2.2

bench-fix: fix-src
	@echo "== release 2.3 testbenches on the 2.3 RTL"
	@status=0; \
	  tools/run_bench.sh $(FIX_BUILD)/tdec_chan.json $(SIM_BUILD)/fix_chan || status=1; \
	  tools/run_bench.sh $(FIX_BUILD)/tdec_top.json $(SIM_BUILD)/fix_top || status=1; \
	  exit $$status

bench-fix-2.2: fix-src power-src
	@echo "== release 2.3 runs that show its repairs, on the 2.2 RTL, where each must fail"
	python3 metal/design_metal.py $(FIX_SRC) designs/tdec_chan.json $(FIX_BUILD)/tdec_chan_rtl22.json $(POWER_SRC)
	python3 metal/design_metal.py $(FIX_SRC) design.json $(FIX_BUILD)/tdec_top_rtl22.json $(POWER_SRC)
	@mkdir -p $(SIM_BUILD)
	@status=0; for level in chan top; do \
	  tools/run_bench.sh --misses fix/fault_runs.$$level.txt $(FIX_BUILD)/tdec_$${level}_rtl22.json $(SIM_BUILD)/fix22_$$level \
	    | tee $(SIM_BUILD)/fix22_$$level.txt; \
	  grep -q "^0 passed, [1-9]" $(SIM_BUILD)/fix22_$$level.txt || { echo "a run passes on the 2.2 RTL"; status=1; }; \
	done; exit $$status
