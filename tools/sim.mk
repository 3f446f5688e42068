# Simulator rules

SIM_BUILD := build/sim

# Bench runs of one level, redone on every call
sim_bench_stamp = sim-bench-$(1)

.PHONY: sim-bench-chan sim-bench-top sim-bench-top-misses

sim-bench-chan:
	@echo "== tdec_chan testbench in the simulator"
	tools/run_bench.sh designs/tdec_chan.json $(SIM_BUILD)/chan

sim-bench-top:
	@echo "== tdec_top testbench in the simulator"
	tools/run_bench.sh design.json $(SIM_BUILD)/top

# Known misses of the top level, run apart from the sign-off list
sim-bench-top-misses:
	@echo "== tdec_top known misses in the simulator"
	tools/run_bench.sh --misses tb/top/known_misses.txt design.json $(SIM_BUILD)/top_misses

# Release 1.2: both patched benches on the patched RTL, and the runs that show the fault on the
# 1.1 RTL, where they fail
.PHONY: sim-bench-eco sim-bench-eco-1.1

sim-bench-eco: eco-src
	@echo "== patched testbenches on the patched RTL"
	@status=0; \
	  tools/run_bench.sh $(ECO_BUILD)/tdec_chan.json $(SIM_BUILD)/eco_chan || status=1; \
	  tools/run_bench.sh $(ECO_BUILD)/tdec_top.json $(SIM_BUILD)/eco_top || status=1; \
	  exit $$status

sim-bench-eco-1.1: eco-src
	@echo "== fault runs of the patched testbenches on the 1.1 RTL"
	@status=0; \
	  tools/run_bench.sh --misses eco/fault_runs.chan.txt $(ECO_BUILD)/tdec_chan_rtl11.json $(SIM_BUILD)/eco11_chan || status=1; \
	  tools/run_bench.sh --misses eco/fault_runs.top.txt $(ECO_BUILD)/tdec_top_rtl11.json $(SIM_BUILD)/eco11_top || status=1; \
	  exit $$status

# Release 2.0: the release 1.2 benches on the 1.0 GHz grade's RTL, with the grade's clock
.PHONY: sim-bench-grade

sim-bench-grade: grade-src
	@echo "== testbenches on the 1.0 GHz grade's RTL"
	@status=0; \
	  tools/run_bench.sh $(GRADE_BUILD)/tdec_chan.json $(SIM_BUILD)/grade_chan || status=1; \
	  tools/run_bench.sh $(GRADE_BUILD)/tdec_top.json $(SIM_BUILD)/grade_top || status=1; \
	  exit $$status

# Release 2.1: both benches with the 2.1 tests on the 2.1 RTL, and the runs that show its changes on
# the 2.0 RTL, where they fail
.PHONY: sim-bench-metal sim-bench-metal-2.0

sim-bench-metal: metal-src
	@echo "== release 2.1 testbenches on the 2.1 RTL"
	@status=0; \
	  tools/run_bench.sh $(METAL_BUILD)/tdec_chan.json $(SIM_BUILD)/metal_chan || status=1; \
	  tools/run_bench.sh $(METAL_BUILD)/tdec_top.json $(SIM_BUILD)/metal_top || status=1; \
	  exit $$status

sim-bench-metal-2.0: metal-src
	@echo "== release 2.1 runs that show its changes, on the 2.0 RTL"
	@status=0; \
	  tools/run_bench.sh --misses metal/fault_runs.chan.txt $(METAL_BUILD)/tdec_chan_rtl20.json $(SIM_BUILD)/metal20_chan || status=1; \
	  tools/run_bench.sh --misses metal/fault_runs.top.txt $(METAL_BUILD)/tdec_top_rtl20.json $(SIM_BUILD)/metal20_top || status=1; \
	  exit $$status

# Release 2.2: both benches with the 2.2 test patch on the 2.2 RTL
.PHONY: sim-bench-power

sim-bench-power: power-src
	@echo "== release 2.2 testbenches on the 2.2 RTL"
	@status=0; \
	  tools/run_bench.sh $(POWER_BUILD)/tdec_chan.json $(SIM_BUILD)/power_chan || status=1; \
	  tools/run_bench.sh $(POWER_BUILD)/tdec_top.json $(SIM_BUILD)/power_top || status=1; \
	  exit $$status
