# Simulator commands of the project's checks

# Gate-level shift on the kit's cell models, without their timing
CHECKS_SCAN_SIM = $(SIM_TOOL) sim -nospecify --threads $(CHECKS_THREADS) --seed 1 -f {files} --top {top} {args}

# Four-state RTL run
CHECKS_RTL_SIM = $(SIM_TOOL) sim --threads $(CHECKS_THREADS) --seed 1 -f {files} --top {top} {args}
