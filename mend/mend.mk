# Release 2.4: the register port's handshake across a core reset, and the scan enable budget
#
# The 2.3 sources with the patches below on top, laid out anew with the flows, floorplan and clock
# gate trees of 2.2. The partition takes its functional constraints with the scan_en budget.

MEND_BUILD   := build/mend
MEND_SRC     := $(MEND_BUILD)/src
MEND_PATCHES := mend/rtl.patch mend/tests.patch
MEND_PICTURES := runs/mend
MEND_CHAN_SDC := constraints/tdec_chan_mend.func.sdc
MEND_WORDS    = POWER_BUILD=$(MEND_BUILD) POWER_PATCHES="$(POWER_PATCHES) $(FIX_PATCHES) $(MEND_PATCHES)" \
  POWER_RELEASE=2.4 POWER_CHAN=tdec_chan_mend POWER_TOP=tdec_top_mend POWER_PICTURES=$(MEND_PICTURES) \
  POWER_CHAN_SDC=$(MEND_CHAN_SDC) POWER_CHAN_CONFIG=flow/chan/config_mend.mk

MEND_STEPS := src chan-place chan-flow chan top-place top clock views checks signoff gates gates-bad spares picture table \
  early-chan early-top
MEND_TARGETS := $(addprefix mend-,$(MEND_STEPS))

.PHONY: $(MEND_TARGETS) mend-early mend-equiv ci-mend-chan ci-mend-top bench-mend bench-mend-2.3

$(MEND_TARGETS): mend-%:
	$(MAKE) --no-print-directory $(MEND_WORDS) power-$*

# The copy first, once, so that steps run side by side do not write it together
$(filter-out mend-src,$(MEND_TARGETS)): mend-src
mend-src: fix-src

# Both early checks in one make, since two makes side by side would both rewrite the content stamps
mend-early: mend-src
	$(MAKE) --no-print-directory $(MEND_WORDS) -k -j 2 --output-sync=target power-early-chan power-early-top

# Function checks of the sign-off command on both levels
ci-mend-chan: mend-src
	signoff run signoff/tdec_chan_mend.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci_chan_mend -j 4

ci-mend-top: mend-src
	signoff run signoff/tdec_top_mend.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci_top_mend -j 8

# Equivalence of both netlists with the 2.4 RTL: the partition's flow proves its placed netlist, and
# the top's synthesized netlist is proved here with the partitions as black boxes
MEND_EQUIV       := $(MEND_BUILD)/proof
MEND_TOP_NETLIST := $(MEND_BUILD)/top_flow/synth/tdec_top.v
MEND_TOP_STAGES  := $(MEND_BUILD)/top_flow/synth/stages
mend_top_sources  = $(sort $(wildcard $(MEND_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(MEND_SRC)/rtl/chan/*.sv)) \
  $(sort $(wildcard $(MEND_SRC)/rtl/top/*.sv))

mend-equiv: mend-chan-flow $(MEND_EQUIV)/top.done

$(MEND_EQUIV)/top.key: eco-stamps $(MEND_BUILD)/top_flow/floorplan.done
	$(call chan_stamp,$(TOOL_VERSIONS) $(POWER_TOP_CLOCKS) $(FIX_TOP_EQUIV_OPTIONS),$(mend_top_sources) $(MEND_TOP_NETLIST) \
	  $(wildcard $(MEND_TOP_STAGES)/*) $(POWER_EQUIV_TOOLS))

$(MEND_EQUIV)/top.done: $(MEND_EQUIV)/top.key
	@echo "== tdec_top synthesized netlist of release 2.4 against its RTL"
	$(call equivalence,tdec_top,$(mend_top_sources),$(MEND_TOP_NETLIST),$(TOP_MACROS),$(POWER_TOP_CLOCKS),$(MEND_TOP_STAGES),$(@D)/top,$(POWER_THREADS),$(FIX_TOP_EQUIV_OPTIONS))
	@touch $@

# Benches of 2.4 on the 2.4 RTL, and the runs that show the repair on the 2.3 RTL, where they fail
bench-mend: mend-src
	@echo "== release 2.4 testbenches on the 2.4 RTL"
	@status=0; \
	  tools/run_bench.sh $(MEND_BUILD)/tdec_chan.json $(SIM_BUILD)/mend_chan || status=1; \
	  tools/run_bench.sh $(MEND_BUILD)/tdec_top.json $(SIM_BUILD)/mend_top || status=1; \
	  exit $$status

bench-mend-2.3: mend-src fix-src
	@echo "== release 2.4 runs that show its repair, on the 2.3 RTL, where each must fail"
	python3 metal/design_metal.py $(MEND_SRC) design.json $(MEND_BUILD)/tdec_top_rtl23.json $(FIX_SRC)
	@mkdir -p $(SIM_BUILD)
	tools/run_bench.sh --misses mend/fault_runs.top.txt $(MEND_BUILD)/tdec_top_rtl23.json $(SIM_BUILD)/mend23_top \
	  | tee $(SIM_BUILD)/mend23_top.txt
	@grep -q "^0 passed, [1-9]" $(SIM_BUILD)/mend23_top.txt || { echo "a run passes on the 2.3 RTL"; exit 1; }
