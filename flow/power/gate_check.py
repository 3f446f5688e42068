#!/usr/bin/env python3
"""Clock gate activity check"""

import argparse
import json
import os
import re
import sys

# Tolerance on each comparison, in cycles of the gate's clock: a fixed part plus a share of the
# compared count. On the 2.1 partition the pulses exceed the enable's estimate by at most half a
# cycle, at the register staging gates whose enable the reset holds high from time zero, and by
# 2e-5 of the count elsewhere (the workload runs one nanosecond past its last counted cycle,
# and each rate and duty is rounded to six digits). No bank there has more accesses than its
# gate has pulses. The fixed part is eight times the half cycle and the share five times 2e-5.
TOLERANCE_CYCLES = 4
TOLERANCE_SHARE = 1e-4

DEFAULT_LIBERTY = "/opt/orfs/flow/platforms/asap7/lib/NLDM"

GATE_CELL = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
BUFFER_CELL = re.compile(r"(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_\w+$")
FLOP_CELL = re.compile(r"(DFF|SDF|ASYNC)\w*_ASAP7_75t_\w+$")
MEMORY_CELL = re.compile(r"fakeram\w*$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}


class CheckError(Exception):
    pass


def progress(text):
    print(f"gate_check: {text}", flush=True)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# Activity

SET_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def tcl_unquote(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_activity(path):
    activity = {}
    lines = read_text(path).splitlines()
    trailer = 0
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue

        # Skip the loop that hands the array to the power tool
        if stripped.startswith("foreach "):
            trailer = len(lines) - number + 1
            break

        match = SET_LINE.match(stripped)
        if not match:
            raise CheckError(f"{path}:{number}: cannot parse: {stripped[:100]}")
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise CheckError(f"{path}:{number}: bad numbers: {stripped[:100]}")
        if rate < 0 or not 0 <= duty <= 1:
            raise CheckError(f"{path}:{number}: rate or duty out of range: {stripped[:100]}")
        name = tcl_unquote(match.group(1))
        if activity.get(name, (rate, duty)) != (rate, duty):
            raise CheckError(f"{path}:{number}: {name} is given twice with different values")
        activity[name] = (rate, duty)

    if trailer:
        block = "\n".join(lines[-trailer:])
        if "::so::activity" not in block or block.count("{") != block.count("}") or not block.rstrip().endswith("}"):
            raise CheckError(f"{path}:{len(lines) - trailer + 1}: cannot parse the closing loop")
    if not activity:
        raise CheckError(f"{path}: no activity entries")
    return activity, trailer


def read_clocks(path):
    clocks = {}
    for line in read_text(path).splitlines():
        if line.startswith("SIGNOFF clock"):
            fields = line.split()
            if len(fields) != 5:
                raise CheckError(f"{path}: cannot parse: {line}")
            try:
                clocks[fields[2]] = (float(fields[3]), int(fields[4]))
            except ValueError:
                raise CheckError(f"{path}: cannot parse: {line}")
    if not clocks:
        raise CheckError(f"{path}: no SIGNOFF clock lines")
    return clocks


def read_instances(path):
    cells = {}
    lines = read_text(path).splitlines()
    if not lines or not lines[0].startswith("instance\tcell"):
        raise CheckError(f"{path}: missing header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < 2 or not fields[0] or not fields[1]:
            raise CheckError(f"{path}:{number}: cannot parse: {line[:100]}")
        cells[fields[0]] = fields[1]
    return cells


# Netlist

TOKEN = re.compile(r"\s*(?:\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][\w?]+|\d+)|(\S))")


def tokenize(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}: cannot read text at offset {position}")
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif word is not None:
            tokens.append(("id", word))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
        position = match.end()
    return tokens


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        self.widths = {}
        self.modules = set()
        self.parse(tokenize(path), top)

    def fail(self, text):
        raise CheckError(f"{self.path}: {text}")

    def parse(self, tokens, top):
        self.tokens = tokens
        self.at = 0
        found = False
        while self.at < len(tokens):
            kind, value = self.take()
            if (kind, value) != ("id", "module"):
                self.fail(f"expected module, found {value}")
            name = self.take("id")
            self.modules.add(name)
            if name == top:
                found = True
                self.read_body()
            else:
                self.skip_module()
        if not found:
            self.fail(f"no module {top}")
        instantiated = self.modules & set(self.cells.values())
        if instantiated:
            self.fail(f"hierarchical netlist, modules {sorted(instantiated)} are instantiated, flatten it first")

    def take(self, kind=None):
        if self.at >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.at]
        self.at += 1
        if kind is not None:
            if token[0] != kind:
                self.fail(f"expected {'a name' if kind == 'id' else 'a number'}, found '{token[1]}'")
            return token[1]
        return token

    def expect(self, symbol):
        value = self.take()[1]
        if value != symbol:
            self.fail(f"expected '{symbol}', found '{value}'")

    def peek(self):
        return self.tokens[self.at][1] if self.at < len(self.tokens) else None

    def skip_module(self):
        while self.take()[1] != "endmodule":
            pass

    def read_body(self):
        # Skip the port list because the declarations give the directions
        while self.take()[1] != ";":
            pass
        while True:
            word = self.take("id")
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.read_declaration(word)
            elif word == "assign":
                self.read_assign()
            else:
                self.read_instance(word)

    def read_range(self):
        self.expect("[")
        high = int(self.take("num"))
        self.expect(":")
        low = int(self.take("num"))
        self.expect("]")
        return high, low

    def read_declaration(self, word):
        span = self.read_range() if self.peek() == "[" else None
        while True:
            name = self.take("id")
            if span:
                self.widths[name] = span
            bits = self.expand(name, span)
            if word == "input":
                self.inputs.update(bits)
            elif word == "output":
                self.outputs.update(bits)
            elif word == "inout":
                self.fail(f"inout port {name} is not supported")
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                self.fail(f"expected ',' or ';' in declaration of {name}")

    def expand(self, name, span):
        if not span:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def read_expression(self):
        kind, value = self.take()
        if value == "{":
            if self.tokens[self.at][0] == "num" and self.tokens[self.at + 1][1] == "{":
                count = int(self.take("num"))
                inner = self.read_expression()
                self.expect("}")
                return inner * count
            bits = []
            while True:
                bits += self.read_expression()
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    self.fail("expected ',' or '}' in concatenation")
        if kind == "num":
            return self.constant(value)
        if kind != "id":
            self.fail(f"unexpected '{value}' in an expression")
        if self.peek() == "[":
            self.expect("[")
            high = int(self.take("num"))
            if self.peek() == ":":
                self.expect(":")
                low = int(self.take("num"))
                self.expect("]")
                return self.expand(value, (high, low))
            self.expect("]")
            return [f"{value}[{high}]"]
        return self.expand(value, self.widths.get(value))

    def constant(self, text):
        match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([\w?]+)", text)
        if not match:
            return ["'0" if int(text) == 0 else "'1"]
        width = int(match.group(1) or 32)
        digits = match.group(3).replace("_", "")
        if match.group(2) in "bB":
            binary = digits
        else:
            base = {"h": 16, "d": 10, "o": 8}[match.group(2).lower()]
            binary = format(int(digits, base), "b")
        binary = binary.rjust(width, "0")[-width:]
        return [f"'{digit}" for digit in binary]

    def read_assign(self):
        while True:
            left = self.read_expression()
            self.expect("=")
            right = self.read_expression()
            if len(left) != len(right):
                self.fail(f"assign to {left[0]} has {len(left)} bits on the left, {len(right)} on the right")
            for target, source in zip(left, right):
                self.aliases[target] = source
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                self.fail("expected ',' or ';' after assign")

    def read_instance(self, cell):
        if self.peek() == "#":
            self.expect("#")
            self.skip_group()
        name = self.take("id")
        self.expect("(")
        pins = {}
        if self.peek() != ")":
            while True:
                if self.peek() != ".":
                    self.fail(f"instance {name} connects by position")
                self.expect(".")
                pin = self.take("id")
                self.expect("(")
                pins[pin] = self.read_expression() if self.peek() != ")" else []
                self.expect(")")
                separator = self.take()[1]
                if separator == ")":
                    break
                if separator != ",":
                    self.fail(f"expected ',' or ')' in instance {name}")
        else:
            self.expect(")")
        self.expect(";")
        if name in self.cells:
            self.fail(f"instance {name} appears twice")
        self.cells[name] = cell
        self.pins[name] = pins

    def skip_group(self):
        self.expect("(")
        depth = 1
        while depth:
            value = self.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)

    def connect(self):
        # Resolve assign chains so that every bit has one name
        def resolve(bit):
            seen = set()
            while bit in self.aliases and bit not in seen:
                seen.add(bit)
                bit = self.aliases[bit]
            return bit

        self.drivers = {}
        self.loads = {}
        for bit in self.inputs:
            self.drivers[resolve(bit)] = ("port", bit)
        for bit in self.outputs:
            self.loads.setdefault(resolve(bit), []).append(("port", bit))
        for name, pins in self.pins.items():
            for pin, bits in pins.items():
                for bit in bits:
                    if bit.startswith("'"):
                        continue
                    net = resolve(bit)
                    if pin in OUTPUT_PINS:
                        if net in self.drivers:
                            self.fail(f"net {net} has two drivers")
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        self.resolve = resolve

    def net(self, name, pin):
        bits = self.pins[name].get(pin)
        if bits is None:
            return None
        if len(bits) != 1:
            self.fail(f"pin {name}.{pin} has {len(bits)} bits")
        return self.resolve(bits[0])


# Memory Liberty

MEMORY_CLOCKS = {}


def memory_clock_pin(liberty_dir, cell):
    if cell in MEMORY_CLOCKS:
        return MEMORY_CLOCKS[cell]
    path = os.path.join(liberty_dir, f"{cell}.lib")
    text = read_text(path)
    clocks = re.findall(r"pin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?clock\s*:\s*true", text)
    if len(clocks) != 1:
        raise CheckError(f"{path}: expected one clock pin, found {clocks}")
    if not re.search(r"pin\s*\(\s*ce_in\s*\)", text):
        raise CheckError(f"{path}: no pin ce_in")
    MEMORY_CLOCKS[cell] = clocks[0]
    return clocks[0]


# Tracing

def trace_root(netlist, gate):
    """Walk back from a gate's CLK through buffers, inverters and outer gates to the clock source."""
    net = netlist.net(gate, "CLK")
    if net is None:
        raise CheckError(f"gate {gate} has no CLK connection")
    outer = []
    for _ in range(1000):
        driver = netlist.drivers.get(net)
        if driver is None:
            raise CheckError(f"clock net {net} of gate {gate} has no driver")
        name, pin = driver
        if name == "port":
            return ("port", pin), outer
        cell = netlist.cells[name]
        if BUFFER_CELL.match(cell) and pin == "Y":
            net = netlist.net(name, "A")
        elif GATE_CELL.match(cell) and pin == "GCLK":
            outer.append(name)
            net = netlist.net(name, "CLK")
        else:
            return ("pin", f"{name}.{pin}"), outer
        if net is None:
            raise CheckError(f"{name} in the clock path of {gate} has an open input")
    raise CheckError(f"clock path of {gate} loops")


def trace_bank(netlist, gate, liberty_dir):
    """Collect the flops and memories that a gate's GCLK reaches through buffers and inverters."""
    flops, memories, inner, other = [], [], [], []
    start = netlist.net(gate, "GCLK")
    if start is None:
        raise CheckError(f"gate {gate} has no GCLK connection")
    pending, seen = [start], {start}
    while pending:
        net = pending.pop()
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells.get(name, "port")
            if BUFFER_CELL.match(cell) and pin == "A":
                following = netlist.net(name, "Y")
                if following is not None and following not in seen:
                    seen.add(following)
                    pending.append(following)
            elif FLOP_CELL.match(cell) and pin == "CLK":
                flops.append(name)
            elif MEMORY_CELL.match(cell) and pin == memory_clock_pin(liberty_dir, cell):
                memories.append(name)
            elif GATE_CELL.match(cell) and pin == "CLK":
                inner.append(name)
            else:
                other.append(f"{name}.{pin}")
    return sorted(flops), sorted(memories), sorted(inner), sorted(other)


# Checking

def pin_activity(activity, name, pin):
    key = f"{name.replace('/', '.')}.{pin}"
    if key not in activity:
        raise CheckError(f"{key} is not in the activity")
    return activity[key]


def port_activity(activity, port):
    if port not in activity:
        raise CheckError(f"port {port} is not in the activity")
    return activity[port]


def tolerance(count):
    return TOLERANCE_CYCLES + TOLERANCE_SHARE * count


def check_gate(gate, netlist, activity, clocks, seconds, liberty_dir):
    row = {"gate": gate, "notes": []}

    # Find the clock and its cycles over the workload
    (kind, source), outer = trace_root(netlist, gate)
    if kind == "port" and source in clocks:
        cycles = clocks[source][1]
    elif kind == "port":
        cycles = port_activity(activity, source)[0] * seconds / 2
    else:
        cycles = pin_activity(activity, *source.rsplit(".", 1))[0] * seconds / 2
    row["clock"] = source if kind == "port" else f"{source} (cell)"
    row["cycles"] = cycles
    if outer:
        row["notes"].append(f"behind gate {', '.join(outer)}")

    # Read the gate's own pins
    clock_rate = pin_activity(activity, gate, "CLK")[0]
    gclk_rate, _ = pin_activity(activity, gate, "GCLK")
    enable_duty = pin_activity(activity, gate, "ENA")[1]
    scan_tie = netlist.pins[gate].get("SE")
    if scan_tie in (None, [], ["'0"], ["'1"]):
        scan_duty = 1.0 if scan_tie == ["'1"] else 0.0
    else:
        scan_duty = pin_activity(activity, gate, "SE")[1]
    clock_pulses = clock_rate * seconds / 2
    if outer:
        if clock_pulses > cycles + tolerance(cycles):
            raise CheckError(f"{gate}.CLK pulses {clock_pulses:.0f} times, more than its clock {source} ({cycles:.0f})")
    elif abs(clock_pulses - cycles) > tolerance(cycles):
        raise CheckError(f"{gate}.CLK pulses {clock_pulses:.0f} times, its clock {source} has {cycles:.0f} cycles")
    if scan_duty > 0:
        row["notes"].append(f"SE high {scan_duty:.3g} of the run")
    if enable_duty + scan_duty >= 1 - TOLERANCE_SHARE:
        row["notes"].append("the enable is high through the whole run, so the gate never gates off")

    row["pulses"] = gclk_rate * seconds / 2
    row["pulse_mhz"] = gclk_rate / 2 / 1e6
    row["enable_duty"] = enable_duty
    row["enabled"] = min(cycles, (enable_duty + scan_duty) * cycles)
    row["gated_off"] = 1 - row["pulses"] / cycles if cycles else 0.0

    # Find the bank and its accesses
    flops, memories, inner, other = trace_bank(netlist, gate, liberty_dir)
    row["flops"], row["memories"] = len(flops), len(memories)
    if inner:
        row["notes"].append(f"drives gate {', '.join(inner)}")
    if other:
        row["notes"].append(f"{len(other)} other loads, first {other[0]}")
    if not flops and not memories and not inner:
        raise CheckError(f"{gate} reaches no flop, memory or clock gate")
    accesses, busiest = 0.0, None
    for flop in flops:
        outputs = [pin for pin in ("Q", "QN") if netlist.pins[flop].get(pin)]
        if not outputs:
            raise CheckError(f"flop {flop} has no connected output")
        toggles = max(pin_activity(activity, flop, pin)[0] for pin in outputs) * seconds
        if toggles > accesses or busiest is None:
            accesses, busiest = max(accesses, toggles), flop
    for memory in memories:
        if not netlist.pins[memory].get("ce_in"):
            raise CheckError(f"memory {memory} has no ce_in connection")
        enabled = pin_activity(activity, memory, "ce_in")[1] * cycles
        if enabled > accesses or busiest is None:
            accesses, busiest = max(accesses, enabled), memory
    for gate_inside in inner:
        pulses = pin_activity(activity, gate_inside, "GCLK")[0] * seconds / 2
        if pulses > accesses or busiest is None:
            accesses, busiest = max(accesses, pulses), gate_inside
    row["accesses"], row["busiest"] = accesses, busiest

    # Compare pulses with the enable and the bank
    row["over"] = row["pulses"] - row["enabled"]
    row["under"] = accesses - row["pulses"]
    failures = []
    if row["over"] > tolerance(row["enabled"]):
        failures.append(f"{row['pulses']:.0f} pulses exceed {row['enabled']:.0f} enabled cycles, "
                        f"so the enable is stuck on or wrong")
    if row["under"] > tolerance(accesses):
        failures.append(f"{row['pulses']:.0f} pulses are fewer than the {accesses:.0f} accesses of {busiest}, "
                        f"so the gate starves its bank")
    row["verdict"] = "FAIL" if failures else "pass"
    row["failures"] = failures
    return row


def read_gate_list(path, gates):
    chosen = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        name = line.split("#", 1)[0].strip().lstrip("\\")
        if not name:
            continue
        if len(name.split()) != 1:
            raise CheckError(f"{path}:{number}: cannot parse: {line}")
        if name not in gates:
            raise CheckError(f"{path}:{number}: {name} is not a clock gate of the netlist")
        chosen.append(name)
    if not chosen:
        raise CheckError(f"{path}: lists no gate")
    return sorted(set(chosen))


def format_report(rows, header):
    columns = [
        ("gate", "gate", "{}"),
        ("clock", "clock", "{}"),
        ("flops", "flops", "{}"),
        ("memories", "mems", "{}"),
        ("pulses", "pulses", "{:.0f}"),
        ("pulse_mhz", "pulse_MHz", "{:.3f}"),
        ("enable_duty", "ENA_duty", "{:.6f}"),
        ("enabled", "enabled", "{:.0f}"),
        ("accesses", "accesses", "{:.0f}"),
        ("gated_off", "gated_off_%", "{:.2%}"),
        ("over", "over", "{:+.1f}"),
        ("under", "under", "{:+.1f}"),
        ("verdict", "verdict", "{}"),
    ]
    table = [[title for _, title, _ in columns]]
    for row in rows:
        if "error" in row:
            table.append([row["gate"]] + ["-"] * (len(columns) - 2) + ["ERROR"])
        else:
            table.append([style.format(row[key]).rstrip("%") if key == "gated_off" else style.format(row[key])
                          for key, _, style in columns])
    widths = [max(len(line[index]) for line in table) for index in range(len(columns))]
    lines = list(header)
    lines.append("")
    for line in table:
        cells = [line[0].ljust(widths[0]), line[1].ljust(widths[1])]
        cells += [cell.rjust(width) for cell, width in zip(line[2:], widths[2:])]
        lines.append("  ".join(cells).rstrip())
    notes = []
    for row in rows:
        texts = row.get("failures", []) + row.get("notes", [])
        if "error" in row:
            texts = [f"ERROR {row['error']}"]
        notes += [f"  {row['gate']}: {text}" for text in texts]
    if notes:
        lines += ["", "Findings"] + notes
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Compare each clock gate's pulses with its enable and its bank.")
    parser.add_argument("run", help="sign-off run folder of the level")
    parser.add_argument("netlist", help="final netlist of the level")
    parser.add_argument("report", help="report to write")
    parser.add_argument("--gates", help="file listing the gate instances to judge (default every ICG)")
    parser.add_argument("--liberty", default=DEFAULT_LIBERTY, help="folder of the memories' Liberty files")
    parser.add_argument("--activity", help="activity file to read instead of the run's own")
    options = parser.parse_args()

    # Remove an old report so that a crash leaves none behind
    if os.path.exists(options.report):
        os.remove(options.report)

    try:
        rows, header = run(options)
    except CheckError as error:
        progress(f"ERROR {error}")
        with open(options.report, "w") as handle:
            handle.write(f"Generated by flow/power/gate_check.py, which stopped with an error.\n\nERROR {error}\n")
        return 2

    with open(options.report, "w") as handle:
        handle.write(format_report(rows, header))
    failed = sum(row.get("verdict") == "FAIL" for row in rows)
    broken = sum("error" in row for row in rows)
    progress(f"{len(rows)} gates, {len(rows) - failed - broken} pass, {failed} FAIL, {broken} ERROR, report {options.report}")
    if broken:
        return 2
    return 1 if failed else 0


def run(options):
    activity_path = options.activity or os.path.join(options.run, "activity", "activity.tcl")

    # Read the run folder
    report_path = os.path.join(options.run, "report.json")
    try:
        summary = json.loads(read_text(report_path))
        workload_ns = float(summary["figures"]["workload_ns"])
        top = summary["top"]
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{report_path}: no workload_ns or top ({error})")
    if workload_ns <= 0:
        raise CheckError(f"{report_path}: workload_ns is {workload_ns}")
    seconds = workload_ns * 1e-9
    clocks = read_clocks(os.path.join(options.run, "activity", "run.log"))
    progress(f"workload {workload_ns:.0f} ns of {top}, clocks "
             + ", ".join(f"{name} {period:g} ns x {cycles}" for name, (period, cycles) in sorted(clocks.items())))
    activity, trailer = read_activity(activity_path)
    progress(f"read {len(activity)} activity entries from {activity_path} (closing loop of {trailer} lines skipped)")
    instances = read_instances(os.path.join(options.run, "power", "instances.tsv"))
    progress(f"read {len(instances)} instances from the run's power folder")

    # Read the netlist
    netlist = Netlist(options.netlist, top)
    netlist.connect()
    progress(f"read {len(netlist.cells)} instances of {top} from {options.netlist}")

    # Check that the netlist is the one the run used
    for name, cell in netlist.cells.items():
        if GATE_CELL.match(cell) or FLOP_CELL.match(cell) or MEMORY_CELL.match(cell):
            if instances.get(name) != cell:
                raise CheckError(f"{name} ({cell}) of the netlist is {instances.get(name, 'missing')} in the run's "
                                 f"instances, so the netlist is not the run's")
    for name, cell in instances.items():
        if GATE_CELL.match(cell) and netlist.cells.get(name) != cell:
            raise CheckError(f"gate {name} of the run is not in the netlist")

    # Choose the gates
    gates = {name for name, cell in netlist.cells.items() if GATE_CELL.match(cell)}
    chosen = read_gate_list(options.gates, gates) if options.gates else sorted(gates)
    if not chosen:
        raise CheckError(f"{options.netlist} has no clock gate")
    progress(f"judging {len(chosen)} of {len(gates)} clock gates")

    # Check each gate
    rows = []
    for index, gate in enumerate(chosen, 1):
        try:
            row = check_gate(gate, netlist, activity, clocks, seconds, options.liberty)
            line = (f"{row['verdict']} {gate}  {row['pulses']:.0f} pulses, {row['enabled']:.0f} enabled, "
                    f"{row['accesses']:.0f} accesses, bank {row['flops']}+{row['memories']}")
            for text in row["failures"]:
                line += f"\n    {text}"
        except CheckError as error:
            row = {"gate": gate, "error": str(error)}
            line = f"ERROR {gate}  {error}"
        rows.append(row)
        progress(f"[{index}/{len(chosen)}] {line}")

    header = [
        f"Generated by flow/power/gate_check.py from {options.run} and {options.netlist}.",
        "",
        f"Activity {activity_path}, workload {workload_ns:.0f} ns.",
        f"Tolerance on each comparison: {TOLERANCE_CYCLES} cycles + {TOLERANCE_SHARE:g} of the compared count.",
        "A gate fails when its pulses exceed its enabled cycles (over) or fall short of its bank's accesses (under).",
        f"Result: {sum(row.get('verdict') == 'pass' for row in rows)} of {len(rows)} gates pass.",
    ]

    # State the largest mismatch on each side, against which the tolerance was chosen
    judged = [row for row in rows if "error" not in row]
    for side, base, text in (("over", "enabled", "pulses beyond enabled cycles"),
                             ("under", "accesses", "accesses beyond pulses")):
        if judged:
            worst = max(judged, key=lambda row: row[side])
            header.append(f"Largest {text}: {worst[side]:+.2f} at {worst['gate']} "
                          f"(tolerance there {tolerance(worst[base]):.1f}).")
    return rows, header


if __name__ == "__main__":
    sys.exit(main())
