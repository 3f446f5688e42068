#!/usr/bin/env python3
"""Scan shift through every chain of one level."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

KIT_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v"


def chain_lengths(report):
    """Count the flops of each chain in a stitching report (chain, position, flop a line)."""
    lengths = {}
    with open(report) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise SystemExit(f"FAIL: {report}:{number} is no chain entry: {line.strip()}")
            chain, position = int(fields[0]), int(fields[1])
            if position != lengths.get(chain, 0):
                raise SystemExit(f"FAIL: {report}:{number} skips a position of chain {chain}")
            lengths[chain] = position + 1
    if not lengths:
        raise SystemExit(f"FAIL: {report} lists no chain")
    return lengths


def scan_flops(netlist):
    with open(netlist) as handle:
        return sum(1 for line in handle if re.match(r"\s*SDFH\w+_ASAP7_75t_\w+\s", line))


def rvt_copy(netlist, copy):
    """Copy a netlist with every cell on its RVT twin, since the kit has models for RVT only."""
    with open(netlist) as source, open(copy, "w") as target:
        for line in source:
            target.write(re.sub(r"\b(\w+_ASAP7_75t_)(L|SL)\b", r"\1R", line))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tdec_chan", "tdec_top"], required=True)
    parser.add_argument("--chan-netlist", required=True)
    parser.add_argument("--chan-chains", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", required=True, help="simulator command with {files}, {top} and {args}")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    inputs = [options.chan_netlist, options.chan_chains]
    if options.level == "tdec_top":
        inputs += [options.top_netlist, options.top_chains]
    for path in inputs:
        if not path or not os.path.isfile(path):
            print(f"FAIL: scan_shift {options.level} has no input {path}")
            return 1

    # Take the chain lengths from the stitching reports, and check that they hold every scan flop
    chan_lengths = chain_lengths(options.chan_chains)
    levels = [("tdec_chan", options.chan_netlist, chan_lengths)]
    lengths = dict(chan_lengths)
    if options.level == "tdec_top":
        top_lengths = chain_lengths(options.top_chains)
        levels.append(("tdec_top", options.top_netlist, top_lengths))
        lengths = {0: top_lengths[0], 1: top_lengths[1]}
        for channel in range(4):
            lengths[2 + 2 * channel] = chan_lengths[0]
            lengths[3 + 2 * channel] = chan_lengths[1]
    for name, netlist, level_lengths in levels:
        flops = scan_flops(netlist)
        listed = sum(level_lengths.values())
        print(f"scan_shift {name}: {flops} scan flops in {os.path.basename(netlist)}, {listed} on chains "
              + ", ".join(f"{chain}: {count}" for chain, count in sorted(level_lengths.items())))
        if flops != listed:
            print(f"FAIL: {name} has {flops} scan flops but its chains hold {listed}")
            return 1

    # Write the netlists on RVT cells, and the file list
    files = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], KIT_MODELS)))
    files += sorted(glob.glob("tb/models/fakeram*.sv"))
    for name, netlist, _ in levels:
        copy = os.path.join(options.out, f"{name}_rvt.v")
        rvt_copy(netlist, copy)
        files.append(copy)
    files += ["tb/scan/scan_chain_checker.sv", f"tb/scan/{options.level}_scan_tb.sv"]
    file_list = os.path.join(options.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    # Shift every chain in the simulator
    args = " ".join(f"+chain{chain}_length={count}" for chain, count in sorted(lengths.items()))
    command = options.sim.format(files=file_list, top=f"{options.level}_scan_tb", args=args)
    print(f"scan_shift {options.level}: shifting {len(lengths)} chains, log {options.out}/sim.log")
    log_path = os.path.join(options.out, "sim.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        last = ""
        for line in process.stdout:
            log.write(line)
            if line.startswith("SCAN"):
                print(f"  {line.rstrip()}")
                last = line.strip()
        status = process.wait()
    if status != 0 or last != "SCAN PASS":
        print(f"FAIL: scan_shift {options.level} (simulator exit {status}, last word '{last}'), see {log_path}")
        return 1
    print(f"scan_shift {options.level}: every chain shifts its own length  pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
