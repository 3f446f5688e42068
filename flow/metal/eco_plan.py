#!/usr/bin/env python3
"""Metal-only ECO plan

    eco_plan.py plan LEVEL ROUTED.v REFERENCE.v ROUTED.def LIB_GLOB PLAN.tcl REPORT.txt
    eco_plan.py check LEVEL FINAL.v REFERENCE.v LIB_GLOB REPORT.txt

plan writes each change of release 2.1 as a few gates on free spare cells of the routed 2.0
netlist, applies them to a copy of it, and fails unless the copy then simulates equal to the
resynthesized reference at every register, clock gate, macro and output. check does the same
comparison on the netlist of the finished layout. Both read the shared simulator of
flow/chan/eco_cones.py. Sign-off's equivalence check proves the result.
"""

import math
import os
import random
import re
import sys
import tempfile
import threading

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "chan"))
import eco_cones  # noqa: E402
from eco_cones import BIASES, MASK, Design, draw, pin_bits, read_outputs  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\d+|tie)$")

# The top's partitions are compared at their pins, as macros are
eco_cones.SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG|tdec_chan$)")


# Read a netlist, leaving out the assignments of scan outputs, which are not compared
def load(path, outputs_of, functions):
    text = open(path).read()
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=.*$", text, flags=re.M)
    other = [name for name in assigns if not name.startswith("scan_out")]
    if other:
        raise SystemExit(f"{path}: assignment of {other[0]}")
    if not assigns:
        return Design(path, outputs_of, functions)
    with tempfile.NamedTemporaryFile("w", suffix=".v") as copy:
        copy.write(re.sub(r"^\s*assign\s+scan_out.*$", "", text, flags=re.M))
        copy.flush()
        return Design(copy.name, outputs_of, functions)


# Instance of a register by its RTL name
def register(design, name):
    found = [inst for inst in design.cells if inst.split("$")[0] == name]
    if len(found) != 1:
        raise SystemExit(f"{len(found)} registers named {name}")
    return found[0]


def output_net(design, inst):
    cell, pins = design.cells[inst]
    outs = [nets[0] for pin, nets in pins.items() if pin in design.outputs_of[cell]]
    if len(outs) != 1:
        raise SystemExit(f"{inst}: {len(outs)} outputs")
    return outs[0]


def loads(design, net):
    found = []
    for inst, (cell, pins) in design.cells.items():
        for pin, nets in pins.items():
            if pin not in design.outputs_of[cell]:
                for bit, bit_net in pin_bits(pin, nets):
                    if bit_net == net:
                        found.append((inst, bit))
    return found


# Rebuild a design's net index after its connections change
def reindex(design):
    design.driver = {port: ("port", port) for port in design.inputs}
    design.pin_net = {}
    design.sinks = []
    for inst, (cell, pins) in design.cells.items():
        outs = design.outputs_of[cell]
        stateful = eco_cones.SEQUENTIAL.match(cell) or cell.startswith("fakeram")
        for pin, nets in pins.items():
            for bit, net in pin_bits(pin, nets):
                design.pin_net[(inst, bit)] = net
                if pin in outs:
                    design.driver[net] = ("cell", inst, bit)
                elif stateful and pin not in ("CLK", "clk") + eco_cones.SCAN_PINS:
                    design.sinks.append((inst, bit, net))
    for port in design.outputs:
        if not port.startswith(eco_cones.SCAN_OUTPUT):
            design.sinks.append(("port", port, port))
    design.signature = {}
    design.ones = {}


# Draw the same values at the registers, macros and ports of both designs, round by round
def rounds(first, second):
    random.seed(1)
    for design in (first, second):
        design.signature = {}
        design.ones = {}
    for bias in BIASES:
        leaves = {}
        for design in (first, second):
            for net in design.driver:
                leaf = design.leaf(net)
                if leaf is not None and leaf[0] in ("reg", "port") and leaf not in leaves:
                    leaves[leaf] = draw(bias)
        first.simulate(leaves)
        second.simulate(leaves)
        yield bias, leaves


# Sinks whose next value differs; sinks of spare cells, which the reference lacks, are left out
def compare(design, reference):
    by_key = {(inst, pin): net for inst, pin, net in design.sinks}
    differ = []
    for inst, pin, net in reference.sinks:
        if (inst, pin) not in by_key:
            raise SystemExit(f"sink {inst}/{pin} of the reference is not in the layout's netlist")
        if reference.signature[net] != design.signature[by_key[(inst, pin)]]:
            differ.append(f"{inst}/{pin}")
    extra = {key for key in by_key if not SPARE.match(key[0])} - {(s[0], s[1]) for s in reference.sinks}
    if extra:
        raise SystemExit(f"{len(extra)} sinks of the layout are not in the reference, such as {sorted(extra)[0]}")
    return differ


def value_of_register(leaves, design, name, inverted=False):
    inst = register(design, name)
    value = leaves[("reg", inst, "QN")]
    return value if inverted else MASK ^ value


# A change: spare gates, each of a function with its input nets, and the sink pins that move onto the
# last gate's output. An input written as @K reads the output of gate K of the same change.
class Change:
    def __init__(self, label, gates, moved):
        self.label = label
        self.gates = gates
        self.moved = moved
        self.spares = []
        self.distance = None


# Partition: a stream's loss is not taken while its frame closes, as lost & !closing
def chan_changes(routed, reference, libs):
    targets = {}
    inverted = {}
    for engine in (0, 1):
        for stream in range(4):
            targets[(engine, stream)] = set(routed.driver)
            inverted[(engine, stream)] = set(routed.driver)
    for _, leaves in rounds(routed, reference):
        for (engine, stream), found in targets.items():
            prefix = f"g_engine[{engine}].u_engine."
            frame_open = value_of_register(leaves, routed, f"{prefix}frame_open[{stream}]")
            sync = value_of_register(leaves, routed, f"u_demux.sync[{4 * engine + stream}]")
            enable = value_of_register(leaves, routed, f"u_regs.strm_enable[{4 * engine + stream}]")
            lost = frame_open & (MASK ^ (sync & enable))
            targets[(engine, stream)] = {net for net in found if routed.memo.get(net) == lost}
            inverted[(engine, stream)] = {net for net in inverted[(engine, stream)] if routed.memo.get(net) == MASK ^ lost}
    changes = []
    for (engine, stream), found in sorted(targets.items()):
        for polarity, nets in (("high", found), ("low", inverted[(engine, stream)])):
            roots = [net for net in nets if not is_buffer_of(routed, net, nets)]
            if len(roots) > 1:
                raise SystemExit(f"engine {engine} stream {stream}: {len(roots)} nets carry the loss {polarity}")
            if roots:
                break
        if not roots:
            raise SystemExit(f"engine {engine} stream {stream}: no net carries the loss")
        lost = roots[0]
        closing = register(routed, f"g_engine[{engine}].u_engine.closing[{stream}]")
        closing_low = routed.pin_net[(closing, "QN")]
        name = f"metal_lost_{engine}_{stream}"

        # Gate the loss with the closing flag, in the polarity that the netlist carries it
        if polarity == "high":
            gates = [("AND2x2", {"A": lost, "B": closing_low}, name)]
        else:
            gates = [("INVx2", {"A": closing_low}, f"metal_closing_{engine}_{stream}"),
                     ("OR2x2", {"A": lost, "B": "@0"}, f"{name}_low")]
        changes.append(Change(f"engine {engine} stream {stream} loss ({polarity})", gates, loads(routed, lost)))
    return changes


def is_buffer_of(design, net, family):
    source = design.driver.get(net)
    if source is None or source[0] != "cell":
        return False
    cell, pins = design.cells[source[1]]
    if not re.match(r"^(BUF|HB)", cell):
        return False
    return pins["A"][0] in family


# Top: the layout revision in VERSION bit 4, ORed into the read data register's next value from a
# routed net that selects exactly the cycles in which it must rise, or from that net's complement
def top_changes(routed, reference, libs):
    flop = register(routed, "u_regs.core_rdata[4]")
    old = routed.pin_net[(flop, "D")]
    new = reference.pin_net[(register(reference, "u_regs.core_rdata[4]"), "D")]
    high = None
    low = None
    for _, leaves in rounds(routed, reference):
        before = routed.memo[old]
        after = reference.memo[new]
        if before & (MASK ^ after):
            raise SystemExit("the new read data is not a superset of the old: an OR does not serve")
        outside = MASK ^ after
        needed = after & (MASK ^ before)
        nets = [net for net in routed.driver if routed.driver[net][0] == "cell" and net != old]
        high = {net for net in (nets if high is None else high)
                if (routed.memo[net] & needed) == needed and (routed.memo[net] & outside) == 0}
        low = {net for net in (nets if low is None else low)
               if (routed.memo[net] & needed) == 0 and ((MASK ^ routed.memo[net]) & outside) == 0}
    high = sorted(net for net in high if not is_buffer_of(routed, net, high))
    low = sorted(net for net in low if not is_buffer_of(routed, net, low))
    print(f"nets that select VERSION bit 4: {high} high, {low} low", flush=True)
    label = "VERSION layout revision, bit 4"
    if high:
        return [Change(label, [("OR2x2", {"A": old, "B": high[0]}, "metal_version_bit4")], [(flop, "D")])]
    if low:
        return [Change(label, [("INVx2", {"A": low[0]}, "metal_version_select"),
                               ("OR2x2", {"A": old, "B": "@0"}, "metal_version_bit4")], [(flop, "D")])]
    raise SystemExit("no routed net selects VERSION bit 4")


# Spare cells of each cluster, from the routed DEF and netlist
def read_spares(def_path, routed):
    places = {}
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    units = 1000
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                break
    spares = []
    for inst, (cell, pins) in routed.cells.items():
        match = SPARE.match(inst)
        if not match or match.group(2) == "tie":
            continue
        outs = [nets for pin, nets in pins.items() if pin in routed.outputs_of[cell]]
        free = all(not nets or nets[0].startswith("spare_") for nets in outs) and all(
            nets and nets[0] == f"spare_{match.group(1)}_low" for pin, nets in pins.items()
            if pin not in routed.outputs_of[cell] and pin != "CLK")
        _, x, y = places[inst]
        spares.append({"name": inst, "cell": cell, "cluster": int(match.group(1)), "x": x / units, "y": y / units,
                       "free": free})
    return spares, places, units


# Place each change's gates in the cluster nearest to the pins that they join that holds them all free
def assign(changes, spares, places, units, routed):
    for change in changes:
        points = []
        for _, inputs, _ in change.gates:
            for net in inputs.values():
                source = routed.driver.get(net)
                if source and source[0] == "cell" and source[1] in places:
                    points.append(places[source[1]][1:])
        for inst, _ in change.moved:
            if inst in places:
                points.append(places[inst][1:])
        cx = sum(p[0] for p in points) / len(points) / units
        cy = sum(p[1] for p in points) / len(points) / units
        clusters = sorted({s["cluster"] for s in spares})
        best = None
        for cluster in clusters:
            free = [s for s in spares if s["cluster"] == cluster and s["free"]]
            chosen = []
            for function, _, _ in change.gates:
                match = [s for s in free if s["cell"].startswith(function + "_") and s not in chosen]
                if not match:
                    break
                chosen.append(sorted(match, key=lambda s: s["name"])[0])
            if len(chosen) != len(change.gates):
                continue
            distance = math.hypot(chosen[0]["x"] - cx, chosen[0]["y"] - cy)
            if best is None or distance < best[0]:
                best = (distance, chosen)
        if best is None:
            raise SystemExit(f"{change.label}: no cluster holds the free spares")
        for spare in best[1]:
            spare["free"] = False
        change.spares = best[1]
        change.distance = max(math.hypot(s["x"] - p[0] / units, s["y"] - p[1] / units)
                              for s in change.spares for p in points)


# Apply the changes to the routed design in memory
def apply(design, changes):
    for change in changes:
        outputs = [net for _, _, net in change.gates]
        for (function, inputs, net), spare in zip(change.gates, change.spares):
            cell, pins = design.cells[spare["name"]]
            new_pins = dict(pins)
            for pin, source in inputs.items():
                new_pins[pin] = [outputs[int(source[1:])] if source.startswith("@") else source]
            new_pins[output_pin(design, cell)] = [net]
            design.cells[spare["name"]] = (cell, new_pins)
        for inst, pin in change.moved:
            design.cells[inst][1][pin] = [outputs[-1]]
    reindex(design)


def output_pin(design, cell):
    pins = sorted(pin for (name, pin) in design.functions if name == cell)
    if len(pins) != 1:
        raise SystemExit(f"{cell}: {len(pins)} outputs")
    return pins[0]


def tcl(word):
    return "{" + word + "}"


def plan(level, routed_path, reference_path, def_path, lib_glob, plan_path, report_path):
    outputs_of, functions = read_outputs(lib_glob)
    routed = load(routed_path, outputs_of, functions)
    reference = load(reference_path, outputs_of, functions)
    print(f"read {len(routed.cells)} routed and {len(reference.cells)} reference cells")

    # Find the changes and the spares that take them
    changes = (chan_changes if level == "tdec_chan" else top_changes)(routed, reference, functions)
    spares, places, units = read_spares(def_path, routed)
    print(f"{sum(s['free'] for s in spares)} of {len(spares)} spare cells are free")
    assign(changes, spares, places, units, routed)

    # Compare the changed copy with the reference
    apply(routed, changes)
    for bias, _ in rounds(routed, reference):
        print(f"simulated {eco_cones.PATTERNS} patterns at a bias of {bias[0]}/{bias[1]}")
    differ = compare(routed, reference)

    # Write the plan
    lines = []
    for change in changes:
        outputs = [net for _, _, net in change.gates]
        for (function, inputs, net), spare in zip(change.gates, change.spares):
            out = output_pin(routed, spare["cell"])
            connections = " ".join(f"{tcl(pin)} {tcl(outputs[int(source[1:])] if source.startswith('@') else source)}"
                                   for pin, source in sorted(inputs.items()))
            lines.append(f"lappend metal_gates [list {tcl(spare['name'])} {tcl(out)} {tcl(net)} [list {connections}]]")
        moved = " ".join(f"{tcl(inst)} {tcl(pin)}" for inst, pin in change.moved)
        lines.append(f"lappend metal_moves [list {tcl(outputs[-1])} [list {moved}]]")
    with open(plan_path, "w") as handle:
        handle.write("# Generated by flow/metal/eco_plan.py\n")
        handle.write("\n".join(lines) + "\n")

    # Report
    with open(report_path, "w") as handle:
        handle.write(f"changes {len(changes)}\n")
        for change in changes:
            gates = ", ".join(f"{s['name']} {s['cell']}" for s in change.spares)
            spare = change.spares[0]
            handle.write(f"  {change.label}: {gates} in cluster {spare['cluster']} at ({spare['x']:.2f}, {spare['y']:.2f}) um, "
                         f"farthest pin {change.distance:.1f} um, drives {change.gates[-1][2]} to {len(change.moved)} pins\n")
        handle.write(f"sinks compared {len(reference.sinks)} over {eco_cones.PATTERNS * len(BIASES)} random patterns\n")
        handle.write(f"sinks changed {len(differ)}\n")
        for sink in differ:
            handle.write(f"  {sink}\n")
    print(open(report_path).read(), end="")
    if differ:
        raise SystemExit("the changed netlist differs from the reference")


def check(level, final_path, reference_path, lib_glob, report_path):
    outputs_of, functions = read_outputs(lib_glob)
    final = load(final_path, outputs_of, functions)
    reference = load(reference_path, outputs_of, functions)
    for bias, _ in rounds(final, reference):
        print(f"simulated {eco_cones.PATTERNS} patterns at a bias of {bias[0]}/{bias[1]}")
    differ = compare(final, reference)
    with open(report_path, "w") as handle:
        handle.write(f"sinks compared {len(reference.sinks)} over {eco_cones.PATTERNS * len(BIASES)} random patterns\n")
        handle.write(f"sinks changed {len(differ)}\n")
        for sink in differ:
            handle.write(f"  {sink}\n")
    print(open(report_path).read(), end="")
    if differ:
        raise SystemExit("the layout's netlist differs from the reference")


def main():
    mode = sys.argv[1]
    if mode == "plan":
        plan(*sys.argv[2:9])
    elif mode == "check":
        check(*sys.argv[2:7])
    else:
        raise SystemExit(f"unknown mode {mode}")


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    status = []

    def run():
        try:
            main()
            status.append(0)
        except SystemExit as stop:
            print(stop, file=sys.stderr)
            status.append(1)

    thread = threading.Thread(target=run)
    thread.start()
    thread.join()
    sys.exit(status[0] if status else 1)
