#!/usr/bin/env python3
"""Four-state run of the top's RTL."""

import argparse
import glob
import os
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl-root", default=".", help="folder that holds rtl/")
    parser.add_argument("--sim", required=True, help="simulator command with {files}, {top} and {args}")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    # List the RTL, the macro models and the bench
    files = []
    rtl = [os.path.join(options.rtl_root, f"rtl/{level}/*.sv") for level in ("common", "chan", "top")]
    for pattern in rtl + ["tb/models/*.sv", "tb/xcheck/*.sv"]:
        found = sorted(glob.glob(pattern))
        if not found:
            print(f"FAIL: no file matches {pattern}")
            return 1
        files += found
    file_list = os.path.join(options.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    # Run the bench and pass on its progress
    command = options.sim.format(files=file_list, top="tdec_top_xcheck_tb", args="")
    log_path = os.path.join(options.out, "sim.log")
    print(f"xcheck tdec_top: four-state RTL run, log {log_path}")
    last = ""
    with open(log_path, "w") as log:
        process = subprocess.Popen(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if "XCHECK" in line:
                print(f"  {line.rstrip()}")
                last = line.strip()
        status = process.wait()
    if status != 0 or not last.startswith("XCHECK PASS"):
        print(f"FAIL: xcheck tdec_top (simulator exit {status}, last word '{last}'), see {log_path}")
        return 1
    print("xcheck tdec_top: no control output unknown after reset  pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
