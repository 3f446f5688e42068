#!/usr/bin/env python3
"""Reach of the directed runs, release 1.2 against the 1.0 GHz grade"""

import argparse
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from reach_run import run_name, verdict  # noqa: E402

# Cases of each test, with the count that reaches them
CASES = {
    "tdec_chan": {
        "basic": [("frame_done", 1), ("switch_engine0", 1), ("switch_engine1", 1)],
        "tables": [("switch_from_open_frame", 1), ("symbol_from_full_ac_table", 1), ("invalid_dc_code", 1),
                   ("dc_code_15_bits", 1)],
        "errors": [("decode_error", 1), ("truncated_frame", 1), ("abort_quad", 1)],
        "drops": [("drop_in_sync", 1), ("malformed_header", 1), ("disable_mid_frame", 1),
                  ("disable_in_quad_stall", 1), ("disable_waiting_for_credit", 1), ("disable_on_block_end", 1)],
        "resync": [("sync_lost_in_frame", 1), ("abort_quad", 1), ("resync", 1), ("max_packet_on_held_words", 1)],
        "switch_loss": [("loss_on_switch", 1), ("loss_before_switch", 1), ("loss_after_switch", 1)],
        "context": [("access_inside_mcu", 1), ("access_held_by_loop", 1), ("commit_refused", 1)],
        "resets": [("core_reset_in_packet", 1), ("lane_reset_in_packet", 1), ("probe_while_lane_down", 1),
                   ("request_through_core_reset", 1)],
        "reset_min": [("core_reset_in_packet", 1), ("lane_reset_in_packet", 1), ("both_resets_in_packet", 1),
                      ("probe_while_lane_down", 1)],
        "reset_sweep": [(f"{kind}_byte_{stage}", 1) for kind in ("core_reset", "lane_reset", "both_resets")
                        for stage in ("at_pins", "captured", "in_fifo", "read")],
        "backpressure": [("quad_stall", 1), ("both_engines_stalled", 1), ("credit_wait", 1)],
        "backpressure_errors": [("quad_stall", 1), ("both_engines_stalled", 1), ("abort_quad_in_stall", 1),
                                ("decode_error", 1)],
        "header_cut": [("cut_after_1_byte", 1), ("cut_after_2_bytes", 1), ("cut_after_3_bytes", 1),
                       ("cut_of_disabled_stream", 1), ("header_byte_on_scan_clk", 1)],
    },
    "tdec_top": {
        "workload": [("streams_decoded", 32), ("engines_switching", 8)],
        "mosaic": [("burst_split_at_4k", 1)],
        "abort": [("abort_quad", 1), ("abort_with_partial_mcu", 1), ("abort_with_partial_segment", 1),
                  ("truncated_frame", 1)],
        "faults": [("drop_in_sync", 1), ("malformed_header", 1), ("header_cut_after_3_bytes", 1),
                   ("clamped_coefficient", 1)],
        "frame_switch": [("base_moved_in_frame", 1), ("next_frame_takes_new_base", 1)],
        "switch_loss": [("loss_on_switch", 1), ("loss_before_switch", 1), ("loss_after_switch", 1)],
        "switch_loss_exact": [("loss_on_switch", 1), ("loss_on_switch_to_last_mcu", 1)],
        "contention": [("quad_held_at_pin", 1), ("assembler_held", 1), ("error_response", 2), ("bank_conflict", 1)],
        "core_reset": [("reset_mid_burst", 1), ("probe_while_lane_down", 1), ("access_at_release", 1)],
        "lane_reset": [("reset_in_frame_start_packet", 1), ("cut_by_lane_reset", 1), ("probe_while_lane_down", 1)],
        "cfg_reset": [("reset_with_request_in_core", 1), ("reset_with_ack_in_flight", 1),
                      ("reset_with_ack_at_port", 1)],
        "reset_all": [("all_resets_in_traffic", 1), ("probe_while_lane_down", 1), ("access_at_release", 1)],
        "regmap": [("core_reset_before_core_sees_request", 1), ("core_reset_with_request_in_core", 1),
                   ("core_reset_after_core_ack", 1), ("write_during_core_reset", 1), ("cfg_reset_in_access", 1),
                   ("header_byte_on_scan_clk", 4)],
    },
}

LINE = re.compile(r"REACH test=(\S+) case=(\S+) count=(\d+)( NOT REACHED)?")
SIDES = ("1.2", "grade")


def test_list(plusargs):
    """Tests of a run, in the order of its +test= plusarg."""
    for word in plusargs.split():
        if word.startswith("+test="):
            return word[len("+test="):].split(",")
    return []


def read_log(path, problems, where):
    """Counts by (test, case) of a log, and its bench verdict, or None for a missing log."""
    if not os.path.exists(path):
        problems.append(f"{where}: no log {path}")
        return None, "none"
    text = open(path, errors="replace").read()
    counts = {}
    for line in text.splitlines():
        if not line.startswith("REACH"):
            continue
        match = LINE.fullmatch(line.strip())
        if not match:
            problems.append(f"{where}: unreadable line {line.strip()!r}")
            continue
        key = (match[1], match[2])
        if key in counts:
            problems.append(f"{where}: case {key[0]}/{key[1]} reported twice")
        counts[key] = int(match[3])
    return counts, verdict(text)


def read_seconds(folder):
    seconds = {}
    path = os.path.join(folder, "runs.tsv")
    if os.path.exists(path):
        for line in open(path).read().splitlines()[1:]:
            fields = line.split("\t")
            if len(fields) == 6:
                seconds[fields[0]] = fields[5]
    return seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("out")
    parser.add_argument("--release", nargs="+", required=True)
    parser.add_argument("--grade", nargs="+", required=True)
    parser.add_argument("--gaps", required=True)
    args = parser.parse_args()

    # Read the bench's known gaps: cases that neither release reaches, as level, test and case
    gaps = set()
    for line in open(args.gaps):
        words = line.split("#")[0].split()
        if words:
            if len(words) != 3:
                sys.exit(f"{args.gaps}: unreadable line {line.strip()!r}")
            gaps.add(tuple(words))
    unused_gaps = set(gaps)

    problems = []
    rows = []
    runs = []
    for paths, side in ((args.release, "1.2"), (args.grade, "grade")):
        for path in paths:
            if not os.path.exists(path):
                problems.append(f"{side}: no design description {path}")
    descriptions = {side: {} for side in SIDES}
    for paths, side in ((args.release, "1.2"), (args.grade, "grade")):
        for path in paths:
            if os.path.exists(path):
                design = json.load(open(path))
                descriptions[side][design["top"]] = design

    for level in CASES:
        plusargs = {side: descriptions[side].get(level, {}).get("bench", {}).get("plusargs", []) for side in SIDES}
        names = {side: [run_name(run) for run in plusargs[side]] for side in SIDES}
        tests_of = {run_name(run): test_list(run) for side in SIDES for run in plusargs[side]}
        if not names["grade"]:
            problems.append(f"{level}: no runs in the grade's description")
        order = names["grade"] + [name for name in names["1.2"] if name not in names["grade"]]
        seconds = {side: read_seconds(os.path.join(args.build, side, level)) for side in SIDES}
        for name in order:
            logs = {}
            benches = {}
            for side in SIDES:
                if name not in names[side]:
                    problems.append(f"{level} {name}: not a run of the {side} description")
                    logs[side], benches[side] = None, "none"
                    continue
                path = os.path.join(args.build, side, level, f"{name}.log")
                logs[side], benches[side] = read_log(path, problems, f"{level} {name} ({side})")
                if logs[side] is not None and benches[side] != "PASS":
                    problems.append(f"{level} {name} ({side}): the bench gives {benches[side]}, not PASS")
            runs.append((level, name, benches, {side: seconds[side].get(name, "-") for side in SIDES}))

            # Compare every expected case, and refuse cases that the table does not know
            expected = set()
            if not tests_of[name]:
                problems.append(f"{level} {name}: no +test= in its plusargs")
            for test in tests_of[name]:
                if test not in CASES[level]:
                    problems.append(f"{level} {name}: no cases for test {test}")
                    continue
                for case, need in CASES[level][test]:
                    expected.add((test, case))
                    counts = {}
                    for side in SIDES:
                        if logs[side] is None:
                            counts[side] = None
                        elif (test, case) not in logs[side]:
                            counts[side] = None
                            problems.append(f"{level} {name} ({side}): no line for {test}/{case}")
                        else:
                            counts[side] = logs[side][(test, case)]
                    gap = (level, test, case) in gaps
                    unused_gaps.discard((level, test, case))
                    if counts["grade"] is None:
                        status = "MISSING"
                    elif gap:
                        status = "bench gap, listed"
                        if counts["grade"] >= need or (counts["1.2"] or 0) >= need:
                            problems.append(f"{level} {name}: {test}/{case} is listed as a gap but is reached")
                    elif counts["grade"] < need:
                        status = "NOT REACHED"
                        problems.append(f"{level} {name}: {test}/{case} not reached on the grade "
                                        f"({counts['grade']} of {need})")
                    else:
                        status = "reached"
                    if gap:
                        pass
                    elif counts["1.2"] is None:
                        status += ", missing on 1.2"
                    elif counts["1.2"] < need:
                        status += ", not on 1.2 either" if status != "reached" else ", not on 1.2"
                    rows.append((level, name, f"{test}/{case}", counts["1.2"], counts["grade"], need, status))
            for side in SIDES:
                for key in sorted(set(logs[side] or {}) - expected):
                    problems.append(f"{level} {name} ({side}): unexpected case {key[0]}/{key[1]}")

    for level, test, case in sorted(unused_gaps):
        problems.append(f"{args.gaps}: {level} {test}/{case} is no case of the runs")

    # Write the table
    lines = [f"Reach of the directed runs, release 1.2 against the 1.0 GHz grade ({args.build})", ""]
    lines.append(f"{'level':<10} {'run':<44} {'bench 1.2':<10} {'s':>6} {'bench grade':<12} {'s':>6}")
    for level, name, benches, seconds in runs:
        lines.append(f"{level:<10} {name:<44} {benches['1.2']:<10} {seconds['1.2']:>6} {benches['grade']:<12} "
                     f"{seconds['grade']:>6}")
    lines.append("")
    lines.append(f"{'level':<10} {'run':<44} {'case':<58} {'1.2':>6} {'grade':>6} {'need':>4}  status")
    for level, name, case, old, new, need, status in rows:
        old_text = "-" if old is None else str(old)
        new_text = "-" if new is None else str(new)
        lines.append(f"{level:<10} {name:<44} {case:<58} {old_text:>6} {new_text:>6} {need:>4}  {status}")
    lines.append("")
    reached = sum(1 for row in rows if row[6].startswith("reached"))
    lines.append(f"{reached} of {len(rows)} cases reached on the grade, {len(problems)} problems")
    lines.extend(f"  {problem}" for problem in problems)
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if problems or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
