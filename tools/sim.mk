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
