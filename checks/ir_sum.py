#!/usr/bin/env python3
"""Static drop of both levels added at each partition."""

import csv
import json
import re
import sys

LIMIT_PCT = 3.0


def supply_volts(log_path):
    """Read the supply that the top's drop analysis used."""
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"Supply voltage\s*:\s*(\S+)\s*V", line)
            if match:
                return float(match.group(1))
    raise ValueError(f"no supply voltage in {log_path}")


def partition_nodes(csv_path):
    """Read the voltage of each partition's supply node at the top."""
    nodes = {}
    with open(csv_path) as handle:
        for row in csv.DictReader(handle):
            if re.fullmatch(r"u_chan\d", row["Instance"]):
                nodes[row["Instance"]] = float(row["Voltage"])
    if len(nodes) != 4:
        raise ValueError(f"{csv_path} has {len(nodes)} partition nodes, not 4")
    return nodes


def main():
    if len(sys.argv) != 3:
        print("usage: ir_sum.py TOP_SIGNOFF_FOLDER PARTITION_SIGNOFF_FOLDER")
        return 2
    top_dir, chan_dir = sys.argv[1], sys.argv[2]

    # Read the partition's own worst drop, taken with its pins as ideal supplies
    try:
        with open(f"{chan_dir}/report.json") as handle:
            report = json.load(handle)
        own_mv = float(report["checks"]["ir"]["figures"]["ir_drop_mv"]["value"])
        volts = supply_volts(f"{top_dir}/ir/VDD.log")
        rails = {rail: partition_nodes(f"{top_dir}/ir/{rail}.voltage.csv") for rail in ("VDD", "VSS")}
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    # Add the top's drop at each partition node to the partition's own
    worst = 0.0
    for rail, nodes in rails.items():
        for name, voltage in sorted(nodes.items()):
            top_mv = 1000 * (volts - voltage if rail == "VDD" else voltage)
            total_pct = 100 * (top_mv + own_mv) / (1000 * volts)
            worst = max(worst, total_pct)
            print(f"ir_sum {rail} {name}  top {top_mv:5.2f} mV + partition {own_mv:5.2f} mV = {total_pct:5.2f} %")
    verdict = "pass" if worst <= LIMIT_PCT else "FAIL"
    print(f"ir_sum worst {worst:5.2f} % of {volts:.2f} V  limit {LIMIT_PCT:.0f} %  {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
