#!/usr/bin/env python3
"""Testbench runs with a reach monitor bound in"""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time


def run_name(plusargs):
    """Name of a run from its plusargs, without the clock period, so both releases share it."""
    words = [word.lstrip("+") for word in plusargs.split() if not word.startswith("+period_ns=")]
    return ",".join(words)


def verdict(text):
    """PASS, FAIL or NONE from a log, reading it as the bench's runner does and skipping reach lines."""
    if "BENCH FAIL" in text:
        return "FAIL"
    lines = [line.strip() for line in text.splitlines()
             if line.strip() and not line.startswith(("REACH ", "FIGURE ", "- "))]
    return "PASS" if lines[-1:] == ["BENCH PASS"] else "NONE"


def bench_files(design):
    bench = design["bench"]
    files = [path for pattern in design["files"] + bench["files"] for path in sorted(glob.glob(pattern))]
    return files + sorted(glob.glob("tb/models/*.sv"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("description")
    parser.add_argument("monitor")
    parser.add_argument("out")
    parser.add_argument("--command", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=900.0)
    args = parser.parse_args()

    design = json.load(open(args.description))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    files = bench_files(design)
    if not files or not os.path.exists(args.monitor):
        sys.exit(f"{args.description}: no bench files or no monitor {args.monitor}")
    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files + [args.monitor]) + "\n")

    # Remove the logs of an earlier call, so that a run that cannot start leaves no old log behind
    for old in glob.glob(os.path.join(args.out, "*.log")) + glob.glob(os.path.join(args.out, "*.err")):
        os.remove(old)

    printing = threading.Lock()

    def one(plusargs):
        name = run_name(plusargs)
        command = args.command.format(files=shlex.quote(file_list), top=shlex.quote(bench["top"]),
                                      plusargs=plusargs, period=period)
        log = os.path.join(args.out, f"{name}.log")
        start = time.time()
        with open(log, "w") as out, open(os.path.join(args.out, f"{name}.err"), "w") as err:
            process = subprocess.Popen(command, shell=True, stdout=out, stderr=err, start_new_session=True)
            try:
                status = process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                status = "timeout"
        seconds = time.time() - start
        text = open(log, errors="replace").read()
        reach = len(re.findall(r"^REACH ", text, re.M))
        result = verdict(text)
        with printing:
            print(f"-- {bench['top']} {plusargs}: bench {result}, {reach} reach lines, exit {status}, {seconds:.1f} s",
                  flush=True)
        return name, plusargs, status, result, reach, seconds

    print(f"== {len(bench['plusargs'])} runs of {bench['top']} from {args.description}, {args.jobs} at a time",
          flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, bench["plusargs"]))

    with open(os.path.join(args.out, "runs.tsv"), "w") as handle:
        handle.write("name\tplusargs\texit\tbench\treach_lines\tseconds\n")
        for name, plusargs, status, result, reach, seconds in results:
            handle.write(f"{name}\t{plusargs}\t{status}\t{result}\t{reach}\t{seconds:.1f}\n")

    broken = [name for name, _, status, result, reach, _ in results if result == "NONE" or reach == 0
              or status == "timeout"]
    failed = [name for name, _, _, result, _, _ in results if result == "FAIL"]
    print(f"{len(results)} runs, {len(failed)} with BENCH FAIL, {len(broken)} without a verdict or reach lines",
          flush=True)
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
