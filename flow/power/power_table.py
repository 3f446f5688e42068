#!/usr/bin/env python3
"""Power tables of sign-off runs"""

import argparse
import collections
import gzip
import json
import os
import re
import sys
import tomllib

TOLERANCE_MW = 0.1


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)


def read_text(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


# Read the run folder

def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}")
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw", "leakage_power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            raise Failure(f"{folder}/report.json: no figure {name}")
    return report


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    lines = read_text(path).splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise Failure(f"{path}:1: the header is not '{header}'")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise Failure(f"{path}:{number}: the parts do not add up to total_w")
        if fields[0] in rows:
            raise Failure(f"{path}:{number}: {fields[0]} listed twice")
        rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                           "leakage": leakage, "total": total}
    return rows


ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    lines = read_text(path).splitlines()
    activity = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue

        # Stop at the loop that applies the values
        if line.startswith("foreach "):
            if "set_power_pin_activity" not in "\n".join(lines[number - 1:]):
                raise Failure(f"{path}:{number}: unparsed line: {line}")
            break
        match = ACTIVITY.match(line)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def read_workload(folder):
    path = os.path.join(folder, "activity", "run.log")
    text = read_text(path)
    test = re.search(r"^test (\S+?),", text, re.M)
    if not test:
        raise Failure(f"{path}: no 'test NAME,' line")
    clocks = {}
    for name, period, cycles in re.findall(r"^SIGNOFF clock (\S+) (\S+) (\d+)$", text, re.M):
        clocks[name] = {"period_ns": float(period), "cycles": int(cycles)}
    if not clocks:
        raise Failure(f"{path}: no 'SIGNOFF clock' lines")
    arguments = []
    command = os.path.join(folder, "activity", "run.log.cmd")
    if os.path.isfile(command):
        arguments = [word for word in read_text(command).split()
                     if word.startswith("+")
                     and not re.match(r"\+(verilator\+|so_counts=|test=|period_ns=)", word)]
    return {"test": test.group(1), "arguments": arguments, "clocks": clocks}


def read_library_paths(folder):
    path = os.path.join(folder, "power", "power.tcl")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", read_text(path), re.M)
    if not match:
        raise Failure(f"{path}: no 'set ::so::libs' line")
    return re.findall(r'"([^"]+)"', match.group(1))


# Read the used cells from Liberty

CELL = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
GROUP = re.compile(r'\b(pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')


def vt_class(path):
    match = re.search(r"_(RVT|LVT|SLVT|SRAM)_", os.path.basename(path))
    return match.group(1) if match else "macro"


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = list(CELL.finditer(text))
        found = 0
        for index, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[start.end():end]
            groups = list(GROUP.finditer(body))
            head = body[:groups[0].start()] if groups else body
            pins = {}
            bus_direction = None
            for number, group in enumerate(groups):
                chunk = body[group.end():groups[number + 1].start() if number + 1 < len(groups) else len(body)]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", chunk)
                direction = direction.group(1) if direction else None
                if group.group(1) == "bus":
                    bus_direction = direction
                direction = direction or bus_direction
                if direction is None:
                    raise Failure(f"{path}: cell {name} pin {group.group(2)} has no direction")
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk)
                pins[group.group(2)] = {
                    "direction": direction,
                    "clock": bool(re.search(r"\bclock\s*:\s*true\b", chunk)),
                    "function": function.group(1) if function else None,
                }
            cells[name] = {
                "pins": pins,
                "sequential": bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)),
                "gate": "clock_gating_integrated_cell" in head,
                "memory": bool(re.search(r"\bmemory\s*\(", head)),
                "vt": vt_class(path),
                "library": path,
            }
            found += 1
        say(f"  liberty {os.path.basename(path)}: {found} cells used")
    return cells


def buffer_kind(cell):
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    if cell["sequential"] or cell["gate"] or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = re.sub(r"[\s()]", "", outputs[0]["function"] or "")
    if function == inputs[0]:
        return "buffer"
    if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return "inverter"
    return None


def chip_enable_pin(cell, flow_home):
    path = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM", f"{cell}.lib")
    text = read_text(path)
    names = [match.group(1) for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', text)
             if match.group(1) in ("ce", "ce_in")]
    if len(names) != 1:
        raise Failure(f"{path}: expected one chip-enable pin (ce or ce_in), found {names or 'none'}")
    return names[0]


# Parse a flat netlist

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)"
                   r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(.)", re.S)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped:
            tokens.append(("name", escaped[1:]))
        elif word:
            tokens.append(("name", word))
        elif number:
            tokens.append(("number", number))
        elif mark:
            tokens.append(("mark", mark))
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.alias = {}
        tokens = tokenize(read_text(path))
        try:
            self.parse(tokens)
        except (ValueError, IndexError):
            self.fail(f"unparsed text near token {self.position} of {len(tokens)}")

    def fail(self, text):
        raise Failure(f"{self.path}: {text}")

    def parse(self, tokens):
        self.tokens = tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            if self.take() != ("name", "module"):
                self.fail("unparsed text outside a module")
            modules += 1
            if modules > 1:
                self.fail("more than one module; a flat netlist is expected")
            self.name = self.take()[1]
            self.skip_to(";")
            while True:
                kind, word = self.peek()
                if word == "endmodule":
                    self.take()
                    break
                if word in ("input", "output", "inout", "wire"):
                    self.declaration()
                elif word == "assign":
                    self.assignment()
                elif kind == "name":
                    self.instance()
                else:
                    self.fail(f"unparsed statement at '{word}'")
        del self.tokens

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            self.fail(f"expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token

    def skip_to(self, mark):
        while self.take()[1] != mark:
            pass

    def declaration(self):
        kind = self.take()[1]
        bits = None
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
        while True:
            name = self.take()[1]
            if bits is not None:
                self.ranges[name] = bits
            if kind != "wire":
                for bit in (bits if bits is not None else [None]):
                    self.ports[name if bit is None else f"{name}[{bit}]"] = kind
            if self.take()[1] == ";":
                break

    def expression(self):
        kind, word = self.peek()
        if word == "{":
            self.take()
            nets = []
            while True:
                nets += self.expression()
                if self.take()[1] == "}":
                    return nets
        if kind == "number":
            self.take()
            if "'" in word:
                width = word.split("'")[0]
                return [None] * (int(width) if width else 1)
            return [None]
        if kind != "name":
            self.fail(f"unparsed connection at '{word}'")
        self.take()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{word}[{bit}]" for bit in range(high, low + step, step)]
        if word in self.ranges:
            return [f"{word}[{bit}]" for bit in self.ranges[word]]
        return [word]

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.fail("an assign of unequal widths")
        for one, other in zip(left, right):
            if one is not None and other is not None:
                self.alias[one] = other

    def instance(self):
        cell = self.take()[1]
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            nets = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            pins[pin] = nets
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        self.instances[name] = {"cell": cell, "pins": pins}

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name


# Connect drivers and loads

class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in netlist.ports.items():
            net = netlist.net(port)
            if direction == "input":
                self.driver[net] = (None, port)
            else:
                self.loads[net].append((None, port))
        for name, instance in netlist.instances.items():
            cell = cells.get(instance["cell"])
            if cell is None:
                raise Failure(f"{netlist.path}: cell {instance['cell']} of {name} is in no Liberty of the run")
            for pin, nets in instance["pins"].items():
                base = re.sub(r"\[\d+\]$", "", pin)
                known = cell["pins"].get(pin) or cell["pins"].get(base)
                if known is None:
                    raise Failure(f"{netlist.path}: {name} connects pin {pin}, "
                                  f"which {instance['cell']} does not have")
                for net in nets:
                    if net is None:
                        continue
                    net = netlist.net(net)
                    if known["direction"] == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def pin_net(self, name, pin):
        nets = self.netlist.instances[name]["pins"].get(pin) or [None]
        return None if nets[0] is None else self.netlist.net(nets[0])

    def pins_of(self, name, direction, clock=None):
        cell = self.cells[self.netlist.instances[name]["cell"]]
        return [pin for pin, info in cell["pins"].items()
                if info["direction"] == direction and (clock is None or info["clock"] == clock)]


def unit_of(name):
    match = re.match(r"([^./]+)[./]", name)
    return match.group(1) if match else None


# Measure one level

def measure(label, folder, netlist_path, limits_path, partitions, flow_home):
    say(f"== {label}: {folder}")
    report = read_report(folder)
    figures = report["figures"]
    rows = read_instances(folder)
    say(f"  instances.tsv: {len(rows)} rows")
    activity = read_activity(folder)
    say(f"  activity.tcl: {len(activity)} pins and ports")
    workload = read_workload(folder)
    workload["run_ns"] = figures["workload_ns"]
    say(f"  workload: test {workload['test']}, " +
        ", ".join(f"{name} {clock['cycles']} cycles" for name, clock in workload["clocks"].items()))
    power = read_limits(limits_path)
    limits = power["macro_mw"]
    workload["corner"] = power["corner"]
    say(f"  stated SRAM figures: " + ", ".join(f"{name} {value} mW" for name, value in limits.items()))

    netlist = Netlist(netlist_path)
    say(f"  netlist {netlist.name}: {len(netlist.instances)} instances, {len(netlist.ports)} port bits")
    design = report.get("top", netlist.name)
    if netlist.name != design:
        raise Failure(f"{netlist_path} holds {netlist.name}, and the run signed off {design}")
    used = {instance["cell"] for instance in netlist.instances.values()} | {row["cell"] for row in rows.values()}
    cells = read_liberty(read_library_paths(folder), used)
    graph = Graph(netlist, cells)

    # Match the power rows to the netlist. Fill, decap and tap cells are left out of the written netlist
    # and carry no power.
    physical = collections.Counter()
    for name, row in rows.items():
        instance = netlist.instances.get(name.replace("\\", ""))
        if instance is None:
            if row["cell"] in cells or row["total"] != 0.0:
                raise Failure(f"{folder}/power/instances.tsv: {name} ({row['cell']}) is not in {netlist_path}")
            physical[re.sub(r"x\w*$", "", row["cell"].split("_")[0])] += 1
            continue
        if instance["cell"] != row["cell"]:
            raise Failure(f"{name} is {row['cell']} in instances.tsv and {instance['cell']} in the netlist")
    missing = [name for name in netlist.instances if name not in rows]
    if missing:
        raise Failure(f"{len(missing)} netlist instances have no power row, such as {missing[0]}")
    say("  without netlist entry or power: " +
        ", ".join(f"{number} {kind}" for kind, number in sorted(physical.items())))
    physical = dict(physical)

    kinds = {name: kind_of(name, instance, cells, limits, partitions)
             for name, instance in netlist.instances.items()}
    clock_tree, mixed = trace_clock_tree(graph, kinds)
    for name in clock_tree:
        kinds[name] = "clock tree"
    say(f"  clock tree: {len(clock_tree)} cells")
    for name in sorted(mixed):
        say(f"  {name} is on a clock path and drives a data pin too, so it counts as other logic")

    units = assign_units(graph, kinds, clock_tree)
    flops = flop_activity(graph, kinds, activity)
    level = summarize(label, folder, netlist_path, limits_path, report, workload, rows, netlist, cells,
                      kinds, units, flops, mixed, limits, partitions, activity, flow_home, physical)

    # Count the leaf buffers among the shared clock cells
    leaves = [name for name in clock_tree if units[name] == "clock trunk" and not any(
        load in clock_tree for pin in graph.pins_of(name, "output")
        for load, _ in graph.loads.get(graph.pin_net(name, pin), []))]
    level["trunk_leaf_cells"] = len(leaves)
    level["trunk_leaf_mw"] = sum(rows[name]["total"] for name in leaves) * 1e3
    return level


def read_limits(path):
    text = read_text(path)
    try:
        limits = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    power = limits.get("power", {})
    stated = power.get("macro_mw")
    if stated is None:
        for include in limits.get("include", []):
            root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
            for candidate in (os.path.join(root, include), os.path.join(os.path.dirname(path), include)):
                if os.path.isfile(candidate) and "limits" in os.path.basename(candidate):
                    return read_limits(candidate)
        raise Failure(f"{path}: no [power] macro_mw")
    if "corner" not in power:
        raise Failure(f"{path}: no [power] corner")
    return {"corner": power["corner"], "macro_mw": {name: float(value) for name, value in stated.items()}}


def kind_of(name, instance, cells, limits, partitions):
    cell = cells[instance["cell"]]
    if instance["cell"] in partitions:
        return "partition"
    if cell["memory"] or instance["cell"] in limits:
        return "sram"
    if cell["vt"] == "macro":
        raise Failure(f"{name} is a macro ({instance['cell']}) with neither a stated figure nor a partition run "
                      "(give a partition's level before the level that holds it)")
    if cell["gate"]:
        return "gate"
    if cell["sequential"]:
        return "flop"
    return "logic"


# Trace the clock tree back from clock pins
def trace_clock_tree(graph, kinds):
    netlist = graph.netlist
    sinks = []
    for name, kind in kinds.items():
        if kind in ("flop", "gate", "sram", "partition"):
            for pin in graph.pins_of(name, "input", clock=True):
                net = graph.pin_net(name, pin)
                if net is not None:
                    sinks.append(net)
    tree = set()
    work = list(sinks)
    seen = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        source, pin = graph.driver.get(net, (None, None))
        if source is None or kinds[source] != "logic":
            continue
        tree.add(source)
        for pin in graph.pins_of(source, "input"):
            upstream = graph.pin_net(source, pin)
            if upstream is not None:
                work.append(upstream)

    # A clock mux's select inverter lies on the clock path but also feeds data pins, so cells that drive
    # any data pin are left in other logic.
    mixed = set()
    changed = True
    while changed:
        changed = False
        for name in list(tree):
            for pin in graph.pins_of(name, "output"):
                net = graph.pin_net(name, pin)
                for load, load_pin in graph.loads.get(net, []):
                    if load is None:
                        continue
                    info = graph.cells[netlist.instances[load]["cell"]]["pins"]
                    base = re.sub(r"\[\d+\]$", "", load_pin)
                    clocked = (info.get(load_pin) or info.get(base))["clock"]
                    if not clocked and load not in tree and name not in mixed:
                        mixed.add(name)
                        changed = True
        tree -= mixed
    return tree, mixed


def assign_units(graph, kinds, clock_tree):
    netlist = graph.netlist
    units = {}
    for name in netlist.instances:
        units[name] = unit_of(name)
        if units[name] is None and kinds[name] == "partition":
            units[name] = name
        elif units[name] is None and name.startswith("spare_"):
            units[name] = "spare cells"

    def outputs(name):
        for pin in graph.pins_of(name, "output"):
            net = graph.pin_net(name, pin)
            if net is not None:
                yield from graph.loads.get(net, [])

    def inputs(name):
        for pin in graph.pins_of(name, "input"):
            net = graph.pin_net(name, pin)
            if net is not None:
                source = graph.driver.get(net, (None, None))[0]
                if source is not None:
                    yield source, pin

    def reach(start, step, through):
        found = {}
        for origin in start:
            if origin in found:
                continue
            stack = [origin]
            while stack:
                name = stack[-1]
                if name in found:
                    stack.pop()
                    continue
                pending = [other for other, _ in step(name)
                           if other is not None and through(other) and other not in found and other not in stack]
                if pending:
                    stack.extend(pending)
                    continue
                stack.pop()
                result = set()
                for other, _ in step(name):
                    if other is None:
                        continue
                    if through(other):
                        result |= found.get(other, set())
                    elif units[other] is not None and kinds[other] != "partition":
                        result.add(units[other])
                found[name] = result
        return found

    # Ignore spares on a shared net
    def single(found):
        if len(found) > 1:
            found = found - {"spare cells"}
        return next(iter(found)) if len(found) == 1 else None

    # Give clock cells the unit of their sinks
    tree_open = [name for name in clock_tree if units[name] is None]
    clock_reach = reach(tree_open, outputs, lambda other: other in clock_tree)
    for name in tree_open:
        units[name] = single(clock_reach[name]) or "clock trunk"

    # Give other cells the unit of their loads or drivers
    open_logic = [name for name in netlist.instances if units[name] is None]
    loose = lambda other: units[other] is None and kinds[other] == "logic" and other not in clock_tree
    forward = reach(open_logic, outputs, loose)
    backward = reach(open_logic, inputs, loose)
    for name in open_logic:
        if forward[name]:
            units[name] = single(forward[name]) or "between units"
        else:
            units[name] = single(backward[name]) or "between units"
    return units


# Read clock and output rates of flops and SRAMs
def flop_activity(graph, kinds, activity):
    netlist = graph.netlist
    flops = {}

    def rate(name, pin):
        key = (name.replace("/", ".") + "." + pin).replace("\\", "")
        if key not in activity:
            raise Failure(f"activity.tcl has no value for {key}")
        return activity[key][0]

    def behind(net):
        gates = []
        while net is not None:
            source, pin = graph.driver.get(net, (None, None))
            if source is None:
                break
            kind = kinds[source]
            cell = graph.cells[netlist.instances[source]["cell"]]
            if kind == "gate":
                gates.append(source)
                clock = graph.pins_of(source, "input", clock=True)
                net = graph.pin_net(source, clock[0]) if clock else None
            elif buffer_kind(cell):
                net = graph.pin_net(source, graph.pins_of(source, "input")[0])
            else:
                break
        return gates

    for name, kind in kinds.items():
        if kind not in ("flop", "sram"):
            continue
        clocks = graph.pins_of(name, "input", clock=True)
        if len(clocks) != 1:
            raise Failure(f"{name}: expected one clock pin, found {clocks}")
        clock_net = graph.pin_net(name, clocks[0])
        gates = behind(clock_net)
        clocked = rate(name, clocks[0]) if clock_net is not None else 0.0
        if gates:
            gate_clock = graph.pins_of(gates[-1], "input", clock=True)[0]
            free = rate(gates[-1], gate_clock)
        else:
            free = clocked
        outputs = [pin for pin in graph.pins_of(name, "output") if graph.pin_net(name, pin) is not None]
        changes = max((rate(name, pin) for pin in outputs), default=0.0) if kind == "flop" else 0.0
        flops[name] = {"gated": bool(gates), "clocked": clocked, "free": free, "changes": changes,
                       "connected": bool(outputs)}
    return flops


# Sum up one level

def summarize(label, folder, netlist_path, limits_path, report, workload, rows, netlist, cells,
              kinds, units, flops, mixed, limits, partitions, activity, flow_home, physical):
    figures = report["figures"]
    mw = lambda name: rows[name]["total"] * 1e3

    # Sum the groups
    groups = collections.OrderedDict(
        (key, {"cells": 0, "mw": 0.0}) for key in
        ("sram_stated", "sram_model", "flops", "clock_tree", "clock_gates", "other_logic", "partitions"))
    field = {"sram": "sram_model", "flop": "flops", "clock tree": "clock_tree", "gate": "clock_gates",
             "logic": "other_logic", "partition": "partitions"}
    leakage = collections.Counter()
    vt_cells = collections.Counter()
    srams = []
    for name, kind in kinds.items():
        cell = netlist.instances[name]["cell"]
        group = groups[field[kind]]
        group["cells"] += 1
        group["mw"] += mw(name)
        if kind == "partition":
            group["mw"] += partitions[cell]["power_mw"]
        elif kind == "sram":
            stated = limits.get(cell, 0.0)
            groups["sram_stated"]["cells"] += 1
            groups["sram_stated"]["mw"] += stated
            leakage["macro"] += rows[name]["leakage"] * 1e3
            pin = chip_enable_pin(cell, flow_home)
            key = f"{name.replace('/', '.')}.{pin}"
            if key not in activity:
                raise Failure(f"activity.tcl has no value for {key}")
            clock = flops[name]
            srams.append({"instance": name, "macro": cell, "unit": units[name], "pin": pin,
                          "access_pct": 100 * activity[key][1],
                          "accesses": round(activity[key][1] * clock["free"] / 2 * workload["run_ns"] * 1e-9),
                          "clocked_pct": 100 * clock["clocked"] / clock["free"] if clock["free"] else None,
                          "model_mw": mw(name), "stated_mw": stated, "leakage_mw": rows[name]["leakage"] * 1e3})
        else:
            leakage[cells[cell]["vt"]] += rows[name]["leakage"] * 1e3
            vt_cells[cells[cell]["vt"]] += 1
    total = sum(group["mw"] for group in groups.values())
    say(f"  total {total:.3f} mW, report.json {figures['power_mw']:.3f} mW")

    # Sum the units
    table = collections.OrderedDict()
    flop_power = collections.Counter()
    for name, kind in kinds.items():
        unit = table.setdefault(units[name], collections.Counter())
        unit["cells"] += 1
        if kind == "partition":
            unit["partition_mw"] += partitions[netlist.instances[name]["cell"]]["power_mw"]
        elif kind == "sram":
            unit["sram_mw"] += mw(name) + limits.get(netlist.instances[name]["cell"], 0.0)
        else:
            unit[field[kind] + "_mw"] += mw(name)
        if kind == "flop":
            flop = flops[name]
            split = "gated" if flop["gated"] else "free"
            flop_power[split] += mw(name)
            flop_power[split + "_count"] += 1
            unit["flops"] += 1
            unit["gated"] += flop["gated"]
            unit["clocked_rate"] += flop["clocked"]
            unit["free_rate"] += flop["free"]
            unit["change_rate"] += flop["changes"]
            unit["unconnected"] += not flop["connected"]
    unit_rows = []
    for unit, counts in table.items():
        row = {"unit": unit, "cells": counts["cells"], "flops": counts["flops"], "gated": counts["gated"],
               "unconnected": counts["unconnected"], "clocked_pct": None, "changed_pct": None}
        if counts["free_rate"] > 0:
            row["clocked_pct"] = 100 * counts["clocked_rate"] / counts["free_rate"]
            row["changed_pct"] = 100 * counts["change_rate"] / (counts["free_rate"] / 2)
        for key in ("sram_mw", "flops_mw", "clock_tree_mw", "clock_gates_mw", "other_logic_mw", "partition_mw"):
            row[key] = counts[key]
        row["total_mw"] = sum(row[key] for key in ("sram_mw", "flops_mw", "clock_tree_mw", "clock_gates_mw",
                                                   "other_logic_mw", "partition_mw"))
        unit_rows.append(row)
    special = ("clock trunk", "spare cells", "between units")
    unit_rows.sort(key=lambda row: (special.index(row["unit"]) if row["unit"] in special else -1,
                                    -row["total_mw"], row["unit"]))

    # Check the sums against report.json
    stated = groups["sram_stated"]["mw"]
    model = groups["sram_model"]["mw"]
    partition_mw = groups["partitions"]["mw"]
    checks = [
        {"figure": "macro_power_mw", "report": figures["macro_power_mw"], "tables": stated + model + partition_mw,
         "binding": True},
        {"figure": "power_mw", "report": figures["power_mw"], "tables": total, "binding": True},
        {"figure": "leakage_power_mw", "report": figures.get("leakage_power_mw"), "tables": sum(leakage.values())},
        {"figure": "sequential_power_mw", "report": figures.get("sequential_power_mw"),
         "tables": groups["flops"]["mw"]},
        {"figure": "clock_power_mw", "report": figures.get("clock_power_mw"),
         "tables": groups["clock_tree"]["mw"] + groups["clock_gates"]["mw"]},
        {"figure": "combinational_power_mw", "report": figures.get("combinational_power_mw"),
         "tables": groups["other_logic"]["mw"]},
    ]
    for check in checks:
        if check["report"] is None:
            continue
        check["difference"] = check["tables"] - check["report"]
        say(f"  {check['figure']}: report.json {check['report']:.3f}, tables {check['tables']:.3f}")
        if check.get("binding") and abs(check["difference"]) > TOLERANCE_MW:
            raise Failure(f"{label}: {check['figure']} is {check['report']:.3f} mW in report.json, "
                          f"and the tables add up to {check['tables']:.3f} mW, more than {TOLERANCE_MW} mW apart")
    checks = [check for check in checks if check["report"] is not None]

    return {
        "label": label, "design": netlist.name, "folder": os.path.abspath(folder),
        "netlist": os.path.abspath(netlist_path), "limits": limits_path,
        "workload": workload, "power_mw": total, "report_power_mw": figures["power_mw"], "groups": groups,
        "leakage_mw": dict(leakage), "leakage_cells": dict(vt_cells), "units": unit_rows,
        "flop_uw": {split: 1e3 * flop_power[split] / flop_power[split + "_count"]
                    for split in ("gated", "free") if flop_power[split + "_count"]},
        "srams": sorted(srams, key=lambda sram: sram["instance"]),
        "checks": checks, "physical_cells": physical,
        "mixed_clock_cells": sorted(mixed),
        "mixed_clock_mw": sum(mw(name) for name in mixed),
        "flops_total": sum(1 for kind in kinds.values() if kind == "flop"),
        "flops_gated": sum(flops[name]["gated"] for name, kind in kinds.items() if kind == "flop"),
        "flops_unconnected": sum(not flops[name]["connected"] for name, kind in kinds.items() if kind == "flop"),
    }


# Write the record

def number(value, digits=2):
    if value is None:
        return "\\-"
    return f"{value:,.{digits}f}"


def count(value):
    return f"{value:,}"


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def group_table(level):
    groups = level["groups"]
    total = level["power_mw"]
    names = [("sram_stated", "SRAMs, stated figures"), ("sram_model", "SRAMs, model energy"),
             ("flops", "Flops"), ("clock_tree", "Clock tree"), ("clock_gates", "Clock gates"),
             ("other_logic", "Other logic")]
    rows = []
    for key, title in names:
        group = groups[key]
        rows.append([title, count(group["cells"]), number(group["mw"]), number(100 * group["mw"] / total, 1)])
    if groups["partitions"]["cells"]:
        own = total - groups["partitions"]["mw"]
        rows.append(["Own cells", "", number(own), number(100 * own / total, 1)])
        partitions = groups["partitions"]
        rows.append(["Partitions", count(partitions["cells"]), number(partitions["mw"]),
                     number(100 * partitions["mw"] / total, 1)])
    rows.append(["**Total**", "", f"**{number(total)}**", "100.0"])
    leakage = level["leakage_mw"]
    cells = level["leakage_cells"]
    rows.append(["Of which leakage", "", number(sum(leakage.values())),
                 number(100 * sum(leakage.values()) / total, 1)])
    for vt, title in (("macro", "in SRAM models"), ("SLVT", "in SLVT cells"), ("LVT", "in LVT cells"),
                      ("RVT", "in RVT cells"), ("SRAM", "in SRAM-Vt cells")):
        if vt in leakage:
            rows.append([title, count(cells.get(vt, groups["sram_model"]["cells"])), number(leakage[vt]),
                         number(100 * leakage[vt] / total, 1)])
    return table(["Group", "Cells", "Power mW", "Share %"], rows, [40, 15, 15, 15])


def unit_table(level):
    rows = []
    sums = collections.Counter()
    for unit in level["units"]:
        partition = unit["partition_mw"] > 0
        rows.append([
            f"``{unit['unit']}``" if unit["unit"] not in ("clock trunk", "spare cells", "between units")
            else unit["unit"],
            count(unit["cells"]), count(unit["flops"]) if unit["flops"] else "\\-",
            count(unit["gated"]) if unit["flops"] else "\\-",
            number(unit["clocked_pct"], 1), number(unit["changed_pct"], 2),
            number(unit["sram_mw"] if unit["sram_mw"] else None, 3),
            number(unit["flops_mw"] if not partition else None, 3),
            number(unit["clock_tree_mw"] if not partition else None, 3),
            number(unit["clock_gates_mw"] if not partition else None, 3),
            number(unit["other_logic_mw"] if not partition else None, 3),
            number(unit["total_mw"], 3),
        ])
        for key in ("cells", "flops", "gated", "sram_mw", "flops_mw", "clock_tree_mw", "clock_gates_mw",
                    "other_logic_mw", "total_mw"):
            sums[key] += unit[key]
    rows.append(["**Total**", count(sums["cells"]), count(sums["flops"]), count(sums["gated"]), "", "",
                 number(sums["sram_mw"], 3), number(sums["flops_mw"], 3), number(sums["clock_tree_mw"], 3),
                 number(sums["clock_gates_mw"], 3), number(sums["other_logic_mw"], 3),
                 f"**{number(sums['total_mw'], 3)}**"])
    return table(["Unit", "Cells", "Flops", "Gated flops", "Clocked %", "Changed %", "SRAMs mW", "Flops mW",
                  "Clock tree mW", "Gates mW", "Other mW", "Total mW"], rows)


def sram_table(level):
    rows = [[f"``{sram['instance']}``", sram["macro"], f"``{sram['pin']}``", number(sram["access_pct"], 2),
             count(sram["accesses"]), number(sram["clocked_pct"], 1), number(sram["model_mw"], 3),
             number(sram["stated_mw"], 2)] for sram in level["srams"]]
    return table(["Instance", "Macro", "Enable", "Access %", "Accesses", "Clocked %", "Model mW", "Stated mW"],
                 rows)


def workload_table(levels):
    rows = []
    for level in levels:
        workload = level["workload"]
        clocks = ", ".join(f"{name} {count(clock['cycles'])}" for name, clock in workload["clocks"].items()
                           if clock["cycles"])
        test = " ".join([f"``{workload['test']}``"] + [f"``{word}``" for word in workload["arguments"]])
        rows.append([f"``{level['design']}``", test, number(workload["run_ns"] / 1000, 1), clocks])
    return table(["Level", "Test", "Run (us)", "Cycles"], rows)


def check_table(levels):
    rows = []
    for level in levels:
        for check in level["checks"]:
            rows.append([f"``{level['design']}``", f"``{check['figure']}``", number(check["report"], 3),
                         number(check["tables"], 3), f"{check['difference']:+.3f}"])
    return table(["Level", "report.json figure", "report.json mW", "Tables mW", "Difference mW"], rows)


def listing(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def notes(level):
    groups = level["groups"]
    design = f"``{level['design']}``"
    own = sum(group["mw"] for key, group in groups.items() if key not in ("sram_stated", "partitions"))
    flops = groups["flops"]["mw"]
    units = [unit for unit in level["units"] if unit["flops"] >= 50 and unit["changed_pct"] is not None
             and unit["unit"] != "spare cells"]
    idle = sorted((unit for unit in units if unit["changed_pct"] < 1), key=lambda unit: unit["changed_pct"])
    ungated = [unit for unit in units if unit["gated"] == 0]
    paragraphs = []

    # Describe the flops
    text = (f"In {design} the flops take {flops:.2f} mW, {100 * flops / own:.0f} % of the "
            f"{own:.2f} mW of the cells without the stated SRAM figures. ")
    if idle:
        text += (f"In {len(idle)} of the {len(units)} units with 50 flops or more the flops change their output "
                 f"in under 1 % of their cycles: " +
                 listing(f"``{unit['unit']}`` {unit['changed_pct']:.2f} %" for unit in idle) + ". ")
    uw = level["flop_uw"]
    if level["flops_gated"]:
        text += (f"{count(level['flops_gated'])} of the {count(level['flops_total'])} flops are behind a "
                 f"clock gate and take {uw['gated']:.2f} uW each on average, against {uw['free']:.2f} uW for "
                 f"a flop without one")
        text += (", and every flop of " + listing(f"``{unit['unit']}``" for unit in ungated) +
                 " is clocked in every cycle." if ungated else ".")
    else:
        text += (f"None of the {count(level['flops_total'])} flops is behind a clock gate, so every one is "
                 f"clocked in every cycle of its clock and takes {uw['free']:.2f} uW on average.")
    paragraphs.append(text)

    # Describe the clock tree and spares
    trunk = next((unit for unit in level["units"] if unit["unit"] == "clock trunk"), None)
    text = f"The clock tree takes {groups['clock_tree']['mw']:.2f} mW"
    if groups["clock_gates"]["cells"]:
        text += f" and the {groups['clock_gates']['cells']} clock gates {groups['clock_gates']['mw']:.2f} mW. "
    else:
        text += ", and there is no clock gate. "
    if trunk:
        text += (f"Of the tree, {trunk['clock_tree_mw']:.2f} mW is in the clock trunk row, and "
                 f"{level['trunk_leaf_mw']:.2f} mW of that in {level['trunk_leaf_cells']} leaf buffers whose "
                 f"flops lie in more than one unit. ")
    spares = next((unit for unit in level["units"] if unit["unit"] == "spare cells"), None)
    if spares and spares["flops"] and spares["clocked_pct"]:
        idle = " drive no load but" if spares["unconnected"] == spares["flops"] else ""
        text += (f"The {spares['flops']} spare flops{idle} are clocked in {spares['clocked_pct']:.0f} % of "
                 f"the cycles, and with their own clock buffers take "
                 f"{spares['flops_mw'] + spares['clock_tree_mw']:.2f} mW.")
    paragraphs.append(text.strip())

    # Describe the SRAMs
    srams = level["srams"]
    if srams:
        stated = groups["sram_stated"]["mw"]
        model = groups["sram_model"]["mw"]
        energy = [f"{sram['model_mw']:.2f}" for sram in srams]
        rates = [f"{sram['access_pct']:.2f}" for sram in srams]
        text = (f"The SRAMs take {stated + model:.2f} mW, {stated:.2f} mW as stated figures and {model:.2f} mW "
                f"as model energy. ")
        if len(set(energy)) == 1 and len(set(rates)) == 1:
            text += f"Every macro's model takes {energy[0]} mW at an access rate of {rates[0]} %"
        else:
            text += (f"The model of one macro takes between {min(energy, key=float)} and "
                     f"{max(energy, key=float)} mW at access rates between {min(rates, key=float)} % and "
                     f"{max(rates, key=float)} %")
        if all(sram["clocked_pct"] is not None and sram["clocked_pct"] > 99.5 for sram in srams):
            text += (", since every macro's clock pin sees an edge in every cycle and the Liberty models charge "
                     "almost all of their internal energy on that pin.")
        else:
            text += "."
        paragraphs.append(text)

    # Describe the leakage
    leakage = level["leakage_mw"]
    total_leakage = sum(leakage.values())
    text = (f"Leakage is {total_leakage:.2f} mW, {100 * total_leakage / level['power_mw']:.1f} % of the "
            f"level's total, with {leakage.get('macro', 0.0):.2f} mW in the SRAM models and "
            f"{leakage.get('SLVT', 0.0):.2f} mW in {count(level['leakage_cells'].get('SLVT', 0))} SLVT cells.")
    if groups["partitions"]["cells"]:
        text += (f" The {groups['partitions']['cells']} partitions take {groups['partitions']['mw']:.2f} mW "
                 f"of the {level['power_mw']:.2f} mW, each at the figure of its own run, and their leakage "
                 f"is inside that figure.")
    paragraphs.append(text)
    return "\n\n".join(wrap(paragraph) for paragraph in paragraphs) + "\n"


def wrap(text, width=100):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    return "\n".join(lines)


def write_rst(path, release, source, levels, command, remarks):
    title = f"Power of release {release}"
    parts = [".. Generated by flow/power/power_table.py, so run it again rather than edit this file. Inputs:"]
    for level in levels:
        parts.append(f"   {level['design']}: run folder {level['folder']},")
        parts.append(f"   netlist {level['netlist']}, limits {level['limits']}.")
    parts.append(f"   Command: {command}")
    parts.append("")
    parts.append(title)
    parts.append("=" * len(title))
    parts.append("")
    runs = listing(f"the run ``{level['workload']['test']}`` for ``{level['design']}``" for level in levels)
    corners = listing(sorted({level["workload"]["corner"] for level in levels}))
    parts.append(wrap(
        f"The power of release {release} was measured on {source}. The figures are the sign-off command's "
        f"power reports at {corners}, computed with the activity that the final netlist showed in the "
        f"workload simulation, {runs}. The tables split them by group, by unit and by SRAM, and every "
        f"level's rows add up to its ``report.json`` power within {TOLERANCE_MW} mW."))
    parts.append("")
    parts.append(workload_table(levels))
    parts.append(wrap(
        "The stated SRAM figures are the locked limits' ``macro_mw``, one per macro type. The model energy is "
        "the macros' own rows, the clock-pin energy of their Liberty models. The clock tree holds the "
        "buffers, inverters and muxes whose output reaches a clock pin of a flop, clock gate or macro "
        "through such cells. A cell on a clock path that also drives a data pin (the select inverter of a "
        "clock mux) counts as other logic."))
    parts.append("")
    parts.append(wrap(
        "A unit is the first level of the instance name. A cell without one goes to the unit of the cells "
        "that it drives, or of its drivers if it drives no named cell, and a clock cell to the unit of the "
        "clock pins that it reaches. Cells shared by several units are in the rows clock trunk and between "
        "units, and the spare cells are a row of their own. Clocked % is the flops' clock-pin edges over the edges of their clock ahead of any clock "
        "gate, and changed % the flops' output toggles over the cycles of that clock. The access rate of "
        "an SRAM is the duty of its chip-enable pin, the share of cycles in which it is high, and a unit's "
        "SRAM power holds both the stated figures and the model energy of its macros."))
    parts.append("")
    for level in levels:
        heading = f"``{level['design']}``"
        parts += [heading, "-" * len(heading), ""]
        parts.append(group_table(level))
        parts.append(unit_table(level))
        if level["srams"]:
            parts.append(sram_table(level))
    parts += ["Causes", "------", ""]
    for level in levels:
        parts.append(notes(level))
    for note in remarks:
        parts.append(wrap(note) + "\n")
    parts += ["Checks", "------", ""]
    parts.append(wrap(
        "The totals and the macro figures must agree with ``report.json`` within "
        f"{TOLERANCE_MW} mW, or the script stops. The other rows are for comparison. The sign-off power "
        "report counts the clock gates in its clock figure and, where a case analysis stops a clock "
        "(``scan_clk`` at the top), leaves that clock's buffers out of it."))
    parts.append("")
    parts.append(check_table(levels))
    text = "\n".join(parts)
    with open(path, "w") as handle:
        handle.write(text.rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser(description="Power tables of sign-off runs")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("LABEL", "RUN_FOLDER", "NETLIST", "LIMITS"),
                        help="a partition before the level that holds it")
    parser.add_argument("--release", required=True)
    parser.add_argument("--source", required=True, help="the run that the folders come from, in words")
    parser.add_argument("--note", action="append", default=[],
                        help="a paragraph to add to the causes, on what the tables cannot show")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = " ".join(["python3", "flow/power/power_table.py"] + [quote(word) for word in sys.argv[1:]])

    levels = []
    partitions = {}
    try:
        for label, folder, netlist, limits in args.level:
            level = measure(label, folder, netlist, limits, partitions, flow_home)
            partitions[level["design"]] = {"power_mw": level["report_power_mw"], "label": label}
            levels.append(level)
        say(f"== writing {args.rst} and {args.json}")
        write_rst(args.rst, args.release, args.source, levels, command, args.note)
        with open(args.json, "w") as handle:
            json.dump({"generated_by": "flow/power/power_table.py", "command": command, "release": args.release,
                       "source": args.source, "levels": levels}, handle, indent=1)
            handle.write("\n")
    except Failure as failure:
        print(f"power_table: FAIL: {failure}", file=sys.stderr)
        return 1
    say("power_table: done")
    return 0


def quote(word):
    return word if re.match(r"^[\w./=+:,-]+$", word) else "'" + word.replace("'", "'\\''") + "'"


if __name__ == "__main__":
    sys.exit(main())
