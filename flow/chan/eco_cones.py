#!/usr/bin/env python3
"""Functional ECO cones

    eco_cones.py ROUTED.v PATCHED.v LIB_GLOB OUT.tcl REPORT.txt

Finds the registers, clock gate enables, macro inputs and output ports whose next value differs
between the routed netlist and the synthesized patch, by simulating both on the same random
patterns, and writes the patch's fan-in cones of those as a Tcl list for the layout's ECO stage.
A cone stops at registers, macros and ports, and at any net whose values equal those of a net of
the routed netlist, which it then reads in place of its own copy. Sign-off's equivalence check
proves the result.
"""

import glob
import gzip
import random
import re
import sys
import threading


# Read the output pins of each cell, with their functions, from Liberty
def read_outputs(patterns):
    outputs = {}
    functions = {}
    for pattern in patterns.split():
        for path in sorted(glob.glob(pattern)):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text):
                cell = cell_match.group(1)
                end = text.find("\n  cell", cell_match.end())
                body = text[cell_match.end():end if end > 0 else len(text)]
                names = set()
                for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                    head = body[pin.end():pin.end() + 400]
                    direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                    if direction and direction.group(1) == "output":
                        names.add(pin.group(1))
                        formula = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
                        if formula:
                            functions[(cell, pin.group(1))] = python_function(formula.group(1))
                outputs.setdefault(cell, set()).update(names)
    return outputs, functions


# Turn a Liberty function into a Python expression over bit-parallel integers
def python_function(formula):
    formula = formula.strip()
    if formula in ("0", "1"):
        return compile("MASK" if formula == "1" else "0", "liberty", "eval")
    formula = re.sub(r"!\s*([A-Za-z_]\w*)", r"(MASK ^ \1)", formula)
    formula = re.sub(r"!\s*\(", "MASK ^ (", formula)
    return compile(formula.replace("*", "&").replace("+", "|"), "liberty", "eval")


PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[(){},.;\[\]:]|\d+")


# Parse a flat structural netlist
def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    widths = {}
    inputs = []
    outputs = []
    cells = {}
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        kind = tokens[0]
        if kind in ("wire", "input", "output"):
            bits = None
            names = tokens[1:]
            if names and names[0] == "[":
                msb, lsb = int(names[1]), int(names[3])
                bits = (msb, lsb)
                names = names[5:]
            for name in (n for n in names if n != ","):
                name = name.rstrip()
                widths[name] = bits
                expanded = bus_bits(name, bits)
                if kind == "input":
                    inputs.extend(expanded)
                elif kind == "output":
                    outputs.extend(expanded)
            continue
        if kind == "assign":
            raise SystemExit(f"{path}: assign statements are not handled")
        cell, instance = kind, unescape(tokens[1])
        pins = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 2
                end = start
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = expand(tokens[start + 1:end], widths)
                index = end + 1
            else:
                index += 1
        cells[instance] = (cell, pins)
    return inputs, outputs, cells


def unescape(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def bus_bits(name, bits):
    if bits is None:
        return [name]
    msb, lsb = bits
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


# Expand a connection into bit nets, most significant first
def expand(tokens, widths):
    nets = []
    for token in tokens:
        if token in "{},":
            continue
        if re.match(r"\d+'", token):
            base, digits = token.split("'")
            value = bin(int(digits[1:], 16 if digits[0] == "h" else 2))[2:].zfill(int(base))
            nets.extend(f"const{bit}" for bit in value)
            continue
        name = unescape(token)
        if name in widths and widths[name] is not None:
            nets.extend(bus_bits(name, widths[name]))
        else:
            nets.append(name)
    return nets


def pin_bits(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - i}]", net) for i, net in enumerate(nets)]


SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG)")


# Scan, which the layout adds, is left out of the comparison
SCAN_PINS = ("SI", "SE")
SCAN_OUTPUT = "scan_out["
BIASES = ((1, 2), (1, 4), (3, 4), (1, 8), (7, 8))


class Design:
    def __init__(self, path, outputs_of, functions):
        self.inputs, self.outputs, self.cells = read_netlist(path)
        self.outputs_of = outputs_of
        self.functions = functions
        self.driver = {}
        self.pin_net = {}
        self.sinks = []
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for instance, (cell, pins) in self.cells.items():
            outs = outputs_of.get(cell)
            if outs is None:
                raise SystemExit(f"{path}: no Liberty for {cell}")
            stateful = SEQUENTIAL.match(cell) or cell.startswith("fakeram")
            for pin, nets in pins.items():
                for bit, net in pin_bits(pin, nets):
                    self.pin_net[(instance, bit)] = net
                    if pin in outs:
                        self.driver[net] = ("cell", instance, bit)
                    elif stateful and pin not in ("CLK", "clk") + SCAN_PINS:
                        self.sinks.append((instance, bit, net))
        for port in self.outputs:
            if not port.startswith(SCAN_OUTPUT):
                self.sinks.append(("port", port, port))
        self.memo = {}
        self.signature = {}
        self.ones = {}

    def leaf(self, net):
        if net.startswith("const"):
            return ("const", net)
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return ("port", net)
        instance, bit = source[1], source[2]
        cell = self.cells[instance][0]
        if SEQUENTIAL.match(cell) or cell.startswith("fakeram"):
            return ("reg", instance, bit)
        return None

    # Simulate a net from the round's values at registers, macros and ports
    def value(self, net, leaves):
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                result = MASK if net == "const1" else 0
            elif leaf[0] == "undriven":
                result = 0
            else:
                result = leaves[leaf]
        else:
            _, instance, bit = self.driver[net]
            cell, pins = self.cells[instance]
            formula = self.functions.get((cell, bit))
            if formula is None:
                raise SystemExit(f"{instance}: no function for {cell}/{bit}")
            names = {"MASK": MASK}
            for pin, nets in pins.items():
                if pin not in self.outputs_of[cell]:
                    names[pin] = self.value(nets[0], leaves)
            result = eval(formula, {}, names)
        self.memo[net] = result
        return result

    # Fold one round's values of every net into its signature
    def simulate(self, leaves):
        self.memo = {}
        for net in list(self.driver):
            value = self.value(net, leaves)
            self.signature[net] = hash((self.signature.get(net, 0), value))
            self.ones[net] = self.ones.get(net, 0) + bin(value).count("1")


# Draw a round's values with a bias towards 0 or 1
def draw(bias):
    ones, parts = bias
    if (ones, parts) == (1, 2):
        return random.getrandbits(PATTERNS)
    value = random.getrandbits(PATTERNS)
    for _ in range({4: 1, 8: 2}[parts]):
        other = random.getrandbits(PATTERNS)
        value = value & other if ones == 1 else value | other
    return value


def tcl(word):
    return "{" + word + "}"


def main():
    routed_path, patch_path, lib_glob, tcl_path, report_path = sys.argv[1:6]
    outputs_of, functions = read_outputs(lib_glob)
    routed = Design(routed_path, outputs_of, functions)
    patch = Design(patch_path, outputs_of, functions)

    # Give both netlists the same values at their registers, macros and ports
    random.seed(1)
    for bias in BIASES:
        leaves = {}
        for design in (routed, patch):
            for net in design.driver:
                leaf = design.leaf(net)
                if leaf is not None and leaf[0] in ("reg", "port") and leaf not in leaves:
                    leaves[leaf] = draw(bias)
        routed.simulate(leaves)
        patch.simulate(leaves)
        print(f"simulated {PATTERNS} patterns at a bias of {bias[0]}/{bias[1]}")

    # Compare each sink's next value
    routed_sinks = {(s[0], s[1]): s[2] for s in routed.sinks}
    changed = []
    for instance, pin, net in patch.sinks:
        key = (instance, pin)
        if key not in routed_sinks:
            raise SystemExit(f"sink {instance}/{pin} is new: not an ECO of this netlist")
        if patch.signature[net] != routed.signature[routed_sinks[key]]:
            changed.append((instance, pin, net))
    gone = set(routed_sinks) - {(s[0], s[1]) for s in patch.sinks}
    if gone:
        raise SystemExit(f"{len(gone)} sinks are gone, such as {sorted(gone)[0]}")

    # Index the cell-driven routed nets that toggle often enough to be matched by their values.
    # Ports are read behind their input buffers, so the patch adds no unbuffered port load.
    total = PATTERNS * len(BIASES)
    matches = {}
    for net, signature in routed.signature.items():
        if routed.driver[net][0] != "cell" or net.startswith("const"):
            continue
        if 0.001 * total <= routed.ones[net] <= 0.999 * total:
            matches.setdefault(signature, net)

    # Walk each changed sink's cone down to routed nets
    gates = set()
    reads = {}

    def walk(net):
        if net in reads:
            return
        leaf = patch.leaf(net)
        if leaf is not None and leaf[0] == "port":
            buffered = matches.get(patch.signature[net])
            if buffered is None:
                raise SystemExit(f"port {net} has no buffered net in the routed netlist")
            reads[net] = buffered
            return
        if leaf is not None and leaf[0] == "reg":
            routed_net = routed.pin_net.get((leaf[1], leaf[2]))
            if routed_net is None:
                raise SystemExit(f"register pin {leaf[1]}/{leaf[2]} is not in the routed netlist")
            reads[net] = routed_net
            return
        if leaf is not None:
            raise SystemExit(f"cone net {net} is {leaf[0]}")
        found = matches.get(patch.signature[net])
        if found is not None:
            reads[net] = found
            return
        reads[net] = None
        _, instance, bit = patch.driver[net]
        gates.add(instance)
        cell, pins = patch.cells[instance]
        for pin, nets in pins.items():
            if pin not in outputs_of[cell]:
                walk(nets[0])

    for instance, pin, net in changed:
        walk(net)

    # Write the gates, the routed nets they read, and the sinks
    lines = []
    for gate in sorted(gates):
        cell, pins = patch.cells[gate]
        connections = []
        for pin, pin_nets in sorted(pins.items()):
            for bit, net in pin_bits(pin, pin_nets):
                if pin in outputs_of[cell]:
                    connections.append(f"{tcl(bit)} {tcl('new')} {tcl(net)}")
                else:
                    kind = "new" if reads[net] is None else "routed"
                    connections.append(f"{tcl(bit)} {tcl(kind)} {tcl(reads[net] or net)}")
        lines.append(f"lappend eco_gates [list {tcl(gate)} {cell} [list {' '.join(connections)}]]")
    for instance, pin, net in changed:
        kind = "new" if reads[net] is None else "routed"
        lines.append(f"lappend eco_sinks [list {tcl(instance)} {tcl(pin)} {tcl(kind)} {tcl(reads[net] or net)}]")
    with open(tcl_path, "w") as handle:
        handle.write("# Generated by eco_cones.py\n")
        handle.write("\n".join(lines) + "\n")

    # Report
    routed_reads = sorted({r for r in reads.values() if r is not None})
    with open(report_path, "w") as handle:
        handle.write(f"sinks compared {len(patch.sinks)} over {total} random patterns\n")
        handle.write(f"sinks changed {len(changed)}\n")
        for instance, pin, net in changed:
            handle.write(f"  {instance}/{pin}\n")
        handle.write(f"cone gates {len(gates)}\n")
        for gate in sorted(gates):
            handle.write(f"  {gate} {patch.cells[gate][0]}\n")
        handle.write(f"routed nets read {len(routed_reads)}\n")
        for net in routed_reads:
            handle.write(f"  {net}\n")
    print(open(report_path).read(), end="")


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
