#!/usr/bin/env python3
"""Design description of the 1.0 GHz grade"""

import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import design_copy  # noqa: E402

CORE_PERIOD_NS = 1.0
# Runs whose stimulus the bench places by absolute time on the 850 MHz clock pattern. The simulator
# takes the first +period_ns of a run, and the sign-off command adds its own last.
SLOW_RUNS = {"tdec_top": {"+test=switch_loss,switch_loss_exact +seed=1": "+period_ns=1.176"}, "tdec_chan": {}}
FLOW = {
    "tdec_chan": ("flow/chan/config_1g.mk", "constraints/tdec_chan_1g.func.sdc"),
    "tdec_top": ("flow/top/config_1g.mk", "constraints/tdec_top_1g.func.sdc"),
}


# Point the description into the copy, then set the grade's clock, runs and flow
def main():
    copy, description, out = sys.argv[1:4]
    sys.argv = [sys.argv[0], copy, description, out]
    design_copy.main()
    design = json.load(open(out))
    core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(core) != 1:
        sys.exit(f"{description}: no single core_clk entry")
    core[0]["period_ns"] = CORE_PERIOD_NS
    core[0]["target_ns"] = CORE_PERIOD_NS
    runs = design["bench"]["plusargs"]
    slow = SLOW_RUNS[design["top"]]
    missing = sorted(set(slow) - set(runs))
    if missing:
        sys.exit(f"{description}: no run {missing}")
    for i, run in enumerate(runs):
        if run in slow:
            runs[i] = f"{run} {slow[run]}"
    config, sdc = FLOW[design["top"]]
    design["flow"] = {"config": config, "sdc": [sdc]}
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
