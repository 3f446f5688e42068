#!/usr/bin/env python3
"""Shift-mode exception proof."""

import argparse
import gzip
import itertools
import os
import re
import sys
from collections import deque

# The cells of checks/kit.tcl, at SS since the functions are the same at every corner
KIT_LIBERTY = [f"platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_{release}"
               for vt in ("LVT", "RVT", "SLVT")
               for group, release in (("SEQ", "220123.lib"), ("INVBUF", "220122.lib.gz"),
                                      ("SIMPLE", "211120.lib.gz"), ("AO", "211120.lib.gz"),
                                      ("OA", "211120.lib.gz"))]
KIT_LIBERTY += [f"platforms/asap7/lib/NLDM/{sram}.lib" for sram in ("fakeram_256x128", "fakeram7_64x256", "fakeram_256x64")]

# While the chains shift these ports are held high, and nothing else is assumed.
SHIFT_CONSTANTS = {"scan_en": 1, "scan_mode": 1}

PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


# Liberty

def braces(text, start, end):
    return [(match.start(), match.group()) for match in re.finditer(r"[{}]", text[start:end])]


def group_parts(text, start, end):
    """Split a group body into its own attribute text and its child groups (name, argument, body start, body end)."""
    own = []
    children = []
    depth = 0
    segment = start
    header_start = start
    for offset, brace in braces(text, start, end):
        position = start + offset
        if brace == "{":
            if depth == 0:
                own.append(text[segment:position])
                header = own[-1]
                cut = max(header.rfind(";"), header.rfind("}"))
                match = re.search(r"(\w+)\s*\(([^)]*)\)\s*$", header[cut + 1:])
                if not match:
                    raise CheckError(f"Liberty group without a header near {text[max(position - 80, 0):position]!r}")
                own[-1] = header[:cut + 1]
                name, argument = match.group(1), match.group(2).strip().strip('"')
                header_start = position + 1
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                children.append((name, argument, header_start, position))
                segment = position + 1
            elif depth < 0:
                raise CheckError("unbalanced braces in a Liberty group")
    if depth:
        raise CheckError("unclosed Liberty group")
    own.append(text[segment:end])
    attributes = {}
    for match in re.finditer(r'(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*?)\s*;', "".join(own), re.S):
        attributes[match.group(1)] = match.group(2).strip('"').replace("\\\n", " ")
    return attributes, children


def group_end(text, start):
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.start()
    raise CheckError("unclosed Liberty cell")


class Expression:
    """A Liberty function, compiled to a Python expression over its variables."""

    TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w\[\]]*)|(?P<const>[01])|(?P<op>[!'()*&+|^]))")

    def __init__(self, source):
        self.source = source
        self.tokens = []
        position = 0
        source = source.strip()
        while position < len(source):
            match = self.TOKEN.match(source, position)
            if not match:
                raise CheckError(f"cannot read Liberty function {self.source!r}")
            position = match.end()
            kind = match.lastgroup
            self.tokens.append((kind, match.group(kind)))
        self.position = 0
        self.names = []
        python = self.parse_or()
        if self.position != len(self.tokens):
            raise CheckError(f"cannot read Liberty function {self.source!r}")
        self.variables = sorted(set(self.names))
        self.evaluate = eval(f"lambda v: int(bool({python}))")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek()[1] in ("+", "|"):
            self.position += 1
            terms.append(self.parse_xor())
        return "(" + " or ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek()[1] == "^":
            self.position += 1
            terms.append(self.parse_and())
        return "(" + " ^ ".join(f"int(bool({term}))" for term in terms) + ")" if len(terms) > 1 else terms[0]

    def parse_and(self):
        factors = [self.parse_not()]
        while True:
            kind, value = self.peek()
            if value in ("*", "&"):
                self.position += 1
                factors.append(self.parse_not())
            elif kind in ("name", "const") or value in ("!", "("):
                factors.append(self.parse_not())
            else:
                break
        return "(" + " and ".join(factors) + ")" if len(factors) > 1 else factors[0]

    def parse_not(self):
        if self.peek()[1] == "!":
            self.position += 1
            return f"(not {self.parse_not()})"
        factor = self.parse_primary()
        while self.peek()[1] == "'":
            self.position += 1
            factor = f"(not {factor})"
        return factor

    def parse_primary(self):
        kind, value = self.peek()
        self.position += 1
        if kind == "name":
            self.names.append(value)
            return f"v[{value!r}]"
        if kind == "const":
            return value
        if value == "(":
            inner = self.parse_or()
            if self.peek()[1] != ")":
                raise CheckError(f"unbalanced parentheses in Liberty function {self.source!r}")
            self.position += 1
            return inner
        raise CheckError(f"cannot read Liberty function {self.source!r}")


def influence(function, constants):
    """Return (value if constant else None, variables the function depends on) under fixed constants."""
    free = [name for name in function.variables if name not in constants]
    values = dict(constants)
    results = {}
    for bits in itertools.product((0, 1), repeat=len(free)):
        values.update(zip(free, bits))
        results[bits] = function.evaluate(values)
    outcomes = set(results.values())
    constant = outcomes.pop() if len(outcomes) == 1 else None
    relevant = set()
    for index, name in enumerate(free):
        for bits, result in results.items():
            if bits[index] == 0 and results[bits[:index] + (1,) + bits[index + 1:]] != result:
                relevant.add(name)
                break
    return constant, relevant


class Statetable:
    """A statetable with one internal node, such as a clock gate's latch."""

    def __init__(self, inputs, node, table):
        self.inputs = inputs
        self.node = node
        self.rows = []
        for row in table.split(","):
            row = row.replace("\\", " ").strip()
            if not row:
                continue
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(inputs):
                raise CheckError(f"cannot read statetable row {row!r}")
            self.rows.append(fields)

    def next_value(self, values):
        """Next state for known inputs and state: 0, 1, or 'state' for no change."""
        for pattern, state, result in self.rows:
            if all(p == "-" or (p == "H") == bool(values[name]) for p, name in zip(pattern, self.inputs)) \
                    and (state[0] == "-" or (state[0] == "H") == bool(values[self.node])):
                if result[0] == "N":
                    return values[self.node]
                if result[0] in ("H", "L"):
                    return 1 if result[0] == "H" else 0
                raise CheckError(f"statetable result {result[0]} is not handled")
        raise CheckError(f"statetable of {self.node} has no row for {values}")

    def relevant(self, constants):
        free = [name for name in self.inputs if name not in constants] + [self.node]
        values = dict(constants)
        results = {}
        for bits in itertools.product((0, 1), repeat=len(free)):
            values.update(zip(free, bits))
            results[bits] = self.next_value(values)
        relevant = set()
        for index, name in enumerate(free[:-1]):
            for bits, result in results.items():
                if bits[index] == 0 and results[bits[:index] + (1,) + bits[index + 1:]] != result:
                    relevant.add(name)
                    break
        return relevant


class Master:
    """Pins and functions of one library cell."""

    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.functions = {}
        self.clocks = set()
        self.state_nodes = set()
        self.state_parts = []
        self.statetable = None
        self.cache = {}

    @property
    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]

    @property
    def sequential(self):
        return bool(self.state_nodes) or any(function is None for function in self.functions.values())

    def model(self, constants):
        """Per output: constant value or None, and the inputs it depends on; and the inputs the state depends on."""
        key = tuple(sorted(constants.items()))
        if key in self.cache:
            return self.cache[key]
        state_inputs = set()
        for function in self.state_parts:
            constant, relevant = influence(function, constants)
            state_inputs |= relevant - self.state_nodes
        if self.statetable:
            state_inputs |= self.statetable.relevant(constants)
        outputs = {}
        for pin in self.outputs:
            function = self.functions.get(pin)
            if function is None:
                outputs[pin] = (None, {name for name in self.inputs if name not in constants})
                continue
            constant, relevant = influence(function, constants)
            if relevant & self.state_nodes:
                relevant = (relevant - self.state_nodes) | state_inputs
            outputs[pin] = (constant, relevant)
        self.cache[key] = (outputs, state_inputs)
        return self.cache[key]

    def depends(self, constants):
        """Inputs that reach the state or any output."""
        outputs, state_inputs = self.model(constants)
        found = set(state_inputs)
        for _, relevant in outputs.values():
            found |= relevant
        return found


def read_master(text, name, start, end):
    master = Master(name)
    _, children = group_parts(text, start, end)
    for kind, argument, body_start, body_end in children:
        if kind in ("pin", "bus"):
            pin_attributes, _ = group_parts(text, body_start, body_end)
            direction = pin_attributes.get("direction")
            if direction == "internal":
                continue
            if direction not in ("input", "output"):
                raise CheckError(f"{name} pin {argument} has direction {direction}")
            master.direction[argument] = direction
            if pin_attributes.get("clock") == "true" or pin_attributes.get("clock_gate_clock_pin") == "true":
                master.clocks.add(argument)
            if direction == "output":
                function = pin_attributes.get("function") or pin_attributes.get("state_function")
                # A macro's outputs have no function, so each is taken to depend on every input.
                master.functions[argument] = Expression(function) if function else None
        elif kind in ("ff", "latch"):
            nodes = [node.strip() for node in argument.split(",")]
            master.state_nodes |= set(nodes)
            group_attributes, _ = group_parts(text, body_start, body_end)
            for field in ("next_state", "clocked_on", "clocked_on_also", "data_in", "enable", "clear", "preset"):
                if field in group_attributes:
                    expression = Expression(group_attributes[field])
                    master.state_parts.append(expression)
                    if field in ("clocked_on", "clocked_on_also", "enable"):
                        master.clocks |= set(expression.variables)
        elif kind == "statetable":
            heads = [part.strip().strip('"') for part in argument.split(",")]
            table_attributes, _ = group_parts(text, body_start, body_end)
            if len(heads) != 2 or len(heads[1].split()) != 1 or "table" not in table_attributes:
                raise CheckError(f"{name} has a statetable with other than one internal node")
            master.statetable = Statetable(heads[0].split(), heads[1], table_attributes["table"])
            master.state_nodes.add(heads[1])
    return master


def read_library(paths, wanted):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in masters:
                end = group_end(text, match.end() - 1)
                masters[name] = read_master(text, name, match.end(), end)
    return masters


# Netlist

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{},;.:=])", re.S)


def verilog_tokens(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        if match.lastindex:
            token = match.group(match.lastindex)
            tokens.append(token[1:] if token.startswith("\\") else token)
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read_verilog(path):
    tokens = verilog_tokens(path)
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckError(f"{path}: expected {expected!r} but read {token!r}")
        position += 1
        return token

    def reference(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += reference(module)
                if take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            value = int(re.sub(r"[^0-9a-fA-F]", "", token.split("'")[1][1:]) or "0",
                        {"b": 2, "h": 16, "d": 10}[token.split("'")[1][0].lower()])
            width = int(token.split("'")[0])
            return [f"<const{(value >> index) & 1}>" for index in reversed(range(width))]
        if tokens[position] == "[":
            take("[")
            high = int(take())
            if tokens[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    while position < len(tokens):
        take("module")
        module = Module(take())
        modules[module.name] = module
        take("(")
        while take() != ")":
            pass
        take(";")
        while tokens[position] != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                bus = None
                if tokens[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    bus = (high, low)
                while True:
                    name = take()
                    if bus:
                        module.ranges[name] = bus
                    if word != "wire":
                        module.ports.append(name)
                        module.direction[name] = word
                    if take() == ";":
                        break
            elif word == "assign":
                left = reference(module)
                take("=")
                right = reference(module)
                take(";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of unequal widths")
                module.assigns += list(zip(left, right))
            else:
                instance_name = take()
                take("(")
                connections = {}
                while tokens[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    connections[pin] = [] if tokens[position] == ")" else reference(module)
                    take(")")
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((word, instance_name, connections))
        take("endmodule")
    return modules


class Netlist:
    """A flat netlist of library cells, with hierarchical instance names joined by '/'."""

    def __init__(self, modules, top, masters):
        self.masters = masters
        self.cells = []
        self.cell_pins = []
        self.cell_index = {}
        self.ports = {}
        self.alias = {}
        self.drivers = {}
        self.loads = {}
        self.flatten(modules, modules[top], "", {})
        self.resolve()

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def flatten(self, modules, module, prefix, outer):
        def local(bit):
            if bit.startswith("<const"):
                return bit
            return outer.get(bit, prefix + bit)

        if not prefix:
            for name in module.ports:
                for bit in module.bits(name):
                    self.ports[bit] = module.direction[name]
        for left, right in module.assigns:
            left_net, right_net = self.net(local(left)), self.net(local(right))
            if left_net != right_net:
                if left_net in self.ports and right_net not in self.ports:
                    self.alias[right_net] = left_net
                else:
                    self.alias[left_net] = right_net
        for master_name, instance_name, connections in module.instances:
            if master_name in modules:
                inner = modules[master_name]
                mapping = {}
                for pin, bits in connections.items():
                    port_bits = inner.bits(pin)
                    if len(port_bits) != len(bits):
                        raise CheckError(f"{prefix}{instance_name}.{pin} connects {len(bits)} bits to {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        mapping[port_bit] = local(bit)
                self.flatten(modules, inner, f"{prefix}{instance_name}/", mapping)
                continue
            if PHYSICAL_ONLY.match(master_name):
                continue
            if master_name not in self.masters:
                raise CheckError(f"no Liberty model for {master_name} ({prefix}{instance_name})")
            master = self.masters[master_name]
            pins = {}
            for pin, bits in connections.items():
                if pin not in master.direction:
                    raise CheckError(f"{master_name} has no pin {pin} ({prefix}{instance_name})")
                if len(bits) == 1:
                    pins[pin] = local(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = local(bit)
            self.cell_index[prefix + instance_name] = len(self.cells)
            self.cells.append((prefix + instance_name, master))
            self.cell_pins.append(pins)

    def resolve(self):
        for index, pins in enumerate(self.cell_pins):
            master = self.cells[index][1]
            for pin, net in list(pins.items()):
                net = self.net(net)
                pins[pin] = net
                if master.direction[pin.split("[")[0]] == "output":
                    if net in self.drivers:
                        raise CheckError(f"net {net} has two drivers")
                    self.drivers[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                net = self.net(port)
                if net in self.drivers:
                    raise CheckError(f"input port {port} drives a driven net")
                self.drivers[net] = (None, port)

    def base(self, pin):
        return pin.split("[")[0]


# Shift-mode analysis

class ShiftModel:
    def __init__(self, netlist, chain_cells, position):
        self.netlist = netlist
        self.chain = chain_cells
        self.position = position
        self.constant = {}
        self.propagate_constants()
        self.cone_cells = set()
        self.parent = {}
        self.root_of = {}
        self.build_cone()

    def cell_constants(self, index):
        constants = {}
        for pin, net in self.netlist.cell_pins[index].items():
            if net in self.constant and self.netlist.cells[index][1].direction[self.netlist.base(pin)] == "input":
                constants[pin] = self.constant[net]
        return constants

    def propagate_constants(self):
        netlist = self.netlist
        queue = deque()
        for port, value in SHIFT_CONSTANTS.items():
            if port not in netlist.ports:
                raise CheckError(f"no port {port}")
            self.constant[netlist.net(port)] = value
            queue.append(netlist.net(port))
        for net in list(netlist.loads) + list(netlist.drivers):
            if net.startswith("<const"):
                self.constant[net] = int(net[6])
                queue.append(net)
        for index, (_, master) in enumerate(netlist.cells):
            if not master.inputs:
                queue.append(("cell", index))
        while queue:
            item = queue.popleft()
            if isinstance(item, tuple):
                indices = [item[1]]
            else:
                indices = [index for index, _ in netlist.loads.get(item, [])]
            for index in indices:
                master = netlist.cells[index][1]
                if master.sequential:
                    continue
                outputs, _ = master.model(self.cell_constants(index))
                for pin, (value, _) in outputs.items():
                    net = netlist.cell_pins[index].get(pin)
                    if value is not None and net is not None and net not in self.constant:
                        self.constant[net] = value
                        queue.append(net)

    def output_inputs(self, index, pin):
        """Input nets that an output pin of a cell depends on under the shift constants."""
        master = self.netlist.cells[index][1]
        outputs, _ = master.model(self.cell_constants(index))
        _, relevant = outputs[self.netlist.base(pin)]
        pins = self.netlist.cell_pins[index]
        found = []
        for input_pin, net in pins.items():
            if self.netlist.base(input_pin) in relevant or input_pin in relevant:
                if master.direction[self.netlist.base(input_pin)] == "input" and net not in self.constant:
                    found.append((input_pin, net))
        return found

    def depends_on(self, index):
        """Input pins of a cell that reach its state or outputs under the shift constants."""
        master = self.netlist.cells[index][1]
        relevant = master.depends(self.cell_constants(index))
        return {pin for pin in self.netlist.cell_pins[index]
                if (self.netlist.base(pin) in relevant or pin in relevant)
                and self.netlist.cell_pins[index][pin] not in self.constant}

    def roots(self):
        """Nets that the chains' next state and the scan outputs depend on."""
        found = []
        for index in sorted(self.chain):
            pins = self.netlist.cell_pins[index]
            for pin in sorted(self.depends_on(index)):
                found.append((pins[pin], (index, pin)))
        for port, direction in sorted(self.netlist.ports.items()):
            if direction == "output" and port.startswith("scan_out"):
                found.append((self.netlist.net(port), (None, port)))
        return found

    def build_cone(self):
        queue = deque()
        for net, root in self.roots():
            if net in self.constant or net in self.root_of:
                continue
            self.root_of[net] = root
            queue.append(net)
        while queue:
            net = queue.popleft()
            driver = self.netlist.drivers.get(net)
            if driver is None or driver[0] is None:
                continue
            index, pin = driver
            if index in self.chain:
                continue
            self.cone_cells.add(index)
            for _, input_net in self.output_inputs(index, pin):
                if input_net not in self.parent and input_net not in self.root_of:
                    self.parent[input_net] = net
                    queue.append(input_net)

    def path_to_root(self, net):
        """Nets from a net to the chain pin or scan output that depends on it."""
        steps = [net]
        while net not in self.root_of:
            net = self.parent[net]
            steps.append(net)
        return steps, self.root_of[net]

    def forward_pins(self, start_nets):
        """State element input pins and output ports reached from nets through combinational cells."""
        netlist = self.netlist
        seen = set()
        queue = deque(net for net in start_nets if net not in self.constant)
        reached = set()
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if netlist.ports.get(net) == "output":
                reached.add((None, net))
            for index, pin in netlist.loads.get(net, []):
                master = netlist.cells[index][1]
                if master.sequential:
                    if self.netlist.base(pin) not in master.clocks:
                        reached.add((index, pin))
                    continue
                for output_pin, output_net in netlist.cell_pins[index].items():
                    if master.direction[netlist.base(output_pin)] != "output":
                        continue
                    if any(input_pin == pin for input_pin, _ in self.output_inputs(index, output_pin)):
                        queue.append(output_net)
        return reached

    def backward_sources(self, net):
        """Cell outputs and input ports whose values reach a net through combinational cells."""
        netlist = self.netlist
        seen = set()
        sources = set()
        queue = deque([net])
        while queue:
            net = queue.popleft()
            if net in seen or net in self.constant:
                continue
            seen.add(net)
            driver = netlist.drivers.get(net)
            if driver is None:
                continue
            index, pin = driver
            if index is None:
                sources.add((None, pin))
                continue
            master = netlist.cells[index][1]
            if master.sequential:
                sources.add((index, pin))
                continue
            for _, input_net in self.output_inputs(index, pin):
                queue.append(input_net)
        return sources


# Exceptions

def read_exceptions(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    exceptions = []
    for line in text.splitlines():
        command = line.split(" ", 1)[0]
        if command not in ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
                           "set_clock_groups", "set_disable_timing"):
            continue
        options = {}
        flags = []
        depth = 0
        current = None
        kind = None
        words = re.findall(r"\[|\]|\{[^}]*\}|[^\s\[\]{}]+", line)[1:]
        for word in words:
            if word == "[":
                depth += 1
            elif word == "]":
                depth -= 1
            if depth == 0 and word.startswith("-") and not re.match(r"-?\d", word):
                current = word[1:]
                options.setdefault(current, [])
                flags.append(current)
                continue
            if current is not None and word.startswith("{"):
                options[current].append((kind, word.strip("{}").split()))
            elif word.startswith("get_"):
                kind = word[4:]
        exceptions.append({"command": command, "flags": flags, "options": options, "text": line})
    return exceptions


def objects(netlist, option_values, where):
    """Cells, pins and ports that an exception option names."""
    cells, pins, ports, clocks = set(), set(), set(), set()
    for kind, names in option_values:
        for name in names:
            name = name.replace("\\", "")
            if kind == "cells":
                if name not in netlist.cell_index:
                    raise CheckError(f"{where} names cell {name}, which is not in the netlist")
                cells.add(netlist.cell_index[name])
            elif kind == "pins":
                cell, _, pin = name.rpartition("/")
                if cell not in netlist.cell_index:
                    raise CheckError(f"{where} names pin {name}, which is not in the netlist")
                pins.add((netlist.cell_index[cell], pin))
            elif kind == "ports":
                if name not in netlist.ports:
                    raise CheckError(f"{where} names port {name}, which is not in the netlist")
                ports.add(name)
            elif kind == "clocks":
                clocks.add(name)
            else:
                raise CheckError(f"{where} names {kind}, which this check does not read")
    return cells, pins, ports, clocks


def describe_path(model, steps):
    netlist = model.netlist
    parts = []
    for net in steps:
        driver = netlist.drivers.get(net)
        if driver and driver[0] is not None:
            parts.append(f"{netlist.cells[driver[0]][0]}/{driver[1]}")
    return " -> ".join(parts)


def name_groups(option_values):
    """Short names for the objects of an option, such as u_chan?/u_lane_fifo.mem (576)."""
    counts = {}
    for _, names in option_values:
        for name in names:
            group = re.sub(r"^u_chan\d/", "u_chan?/", name.replace("\\", ""))
            group = re.split(r"[\[$]", group)[0]
            counts[group] = counts.get(group, 0) + 1
    return ", ".join(f"{group} ({count})" for group, count in counts.items())


def describe_exception(exception):
    options = exception["options"]
    words = [exception["command"]] + [f"-{flag}" for flag in exception["flags"] if flag in ("setup", "hold")]
    for key, values in options.items():
        if key.endswith(("from", "to")):
            words.append(f"-{key} {name_groups(values)}")
    return " ".join(words)


def judge(model, exception, report, scan_enable):
    """Judge every endpoint pin of one false or multicycle path into report, as (safe, text)."""
    netlist = model.netlist
    where = exception["text"][:120]
    options = exception["options"]
    for flag in exception["flags"]:
        if "through" in flag:
            raise CheckError(f"{where}: -{flag} is not handled by this check")
    from_keys = [key for key in options if key.endswith("from")]
    to_keys = [key for key in options if key.endswith("to")]
    start = objects(netlist, sum((options[key] for key in from_keys), []), where)
    end = objects(netlist, sum((options[key] for key in to_keys), []), where)
    start_cells, start_pins, start_ports, start_clocks = start
    end_cells, end_pins, end_ports, end_clocks = end
    any_start = not from_keys or bool(start_clocks)
    any_end = not to_keys or bool(end_clocks)

    # Find the endpoint pins of the paths that the exception takes out of timing
    endpoints = set()
    if any_start:
        for index in end_cells:
            master = netlist.cells[index][1]
            for pin in netlist.cell_pins[index]:
                if master.direction[netlist.base(pin)] == "input" and netlist.base(pin) not in master.clocks:
                    endpoints.add((index, pin))
        endpoints |= end_pins
        endpoints |= {(None, netlist.net(port)) for port in end_ports}
        if any_end:
            raise CheckError(f"{where}: an exception without -from or -to is not handled by this check")
    else:
        start_nets = [netlist.cell_pins[index][pin] for index in start_cells for pin in netlist.cell_pins[index]
                      if netlist.cells[index][1].direction[netlist.base(pin)] == "output"]
        start_nets += [netlist.cell_pins[index][pin] for index, pin in start_pins]
        start_nets += [netlist.net(port) for port in start_ports]
        reached = model.forward_pins(start_nets)
        if any_end:
            endpoints = reached
        else:
            end_nets = {netlist.net(port) for port in end_ports}
            endpoints = {(index, pin) for index, pin in reached
                         if index in end_cells or (index, pin) in end_pins or (index is None and pin in end_nets)}

    # Judge each endpoint pin
    tally = {reason: 0 for reason in ("not selected while shifting", "outside the shift cone", "constant while shifting")}
    for index, pin in sorted(endpoints, key=lambda item: (item[0] is None, item[0] or 0, item[1])):
        if index is None:
            if pin in model.root_of:
                report.append((False, f"{pin}: a scan output is an endpoint"))
            else:
                tally["outside the shift cone"] += 1
                report.append((True, f"{pin}: output port, no scan output"))
            continue
        name, master = netlist.cells[index]
        place = model.position.get(index)
        owner = "partition chain" if "/" in name else "chain"
        place = f"{owner} {place[0]} position {place[1]}" if place else "on no chain"
        net = netlist.cell_pins[index][pin]
        if net in model.constant:
            tally["constant while shifting"] += 1
            report.append((True, f"{name}/{pin}: {place}, pin constant while shifting"))
            continue
        on_chain = index in model.chain
        if pin not in model.depends_on(index):
            if on_chain and not scan_enable[index]["ok"]:
                report.append((False, f"{name}/{pin}: {place}, but its scan enable comes from "
                                      f"{scan_enable[index]['sources']}"))
                continue
            tally["not selected while shifting"] += 1
            enable = ", scan enable from scan_en" if on_chain else ""
            report.append((True, f"{name}/{pin}: {place}, pin not selected while shifting{enable}"))
            continue
        if not on_chain and index not in model.cone_cells:
            tally["outside the shift cone"] += 1
            report.append((True, f"{name}/{pin}: {place}, outside the shift cone"))
            continue
        if on_chain:
            sources = model.backward_sources(net)
            if not any_start:
                sources = {source for source in sources
                           if source[0] in start_cells or (source[0] is None and source[1] in start_ports)}
            source_names = sorted(source[1] if source[0] is None else f"{netlist.cells[source[0]][0]}/{source[1]}"
                                  for source in sources)
            if len(source_names) > 3:
                source_names = source_names[:3] + [f"{len(source_names) - 3} more"]
            report.append((False, f"{name}/{pin}: {place} and {pin} is used while shifting, fed from "
                                  f"{', '.join(source_names) or 'nothing'}"))
        else:
            output_nets = [output_net for output_pin, output_net in netlist.cell_pins[index].items()
                           if master.direction[netlist.base(output_pin)] == "output"
                           and (output_net in model.parent or output_net in model.root_of)]
            steps, root = model.path_to_root(output_nets[0])
            root_name = root[1] if root[0] is None else f"{netlist.cells[root[0]][0]}/{root[1]}"
            report.append((False, f"{name}/{pin}: {place}, but its value reaches {root_name} through "
                                  f"{describe_path(model, steps)}"))
    return endpoints, tally


def scan_enable_sources(model):
    """Per chain flop: whether its scan enable is constant under shift and driven from scan_en alone."""
    netlist = model.netlist
    found = {}
    memo = {}
    for index in model.chain:
        pins = netlist.cell_pins[index]
        enable_pins = [pin for pin in pins if pin == "SE"]
        if len(enable_pins) != 1:
            found[index] = {"ok": False, "sources": "no SE pin"}
            continue
        net = pins[enable_pins[0]]
        if net not in memo:
            sources = set()
            seen = set()
            queue = deque([net])
            while queue:
                current = queue.popleft()
                if current in seen:
                    continue
                seen.add(current)
                driver = netlist.drivers.get(current)
                if driver is None:
                    sources.add("undriven")
                    continue
                cell, pin = driver
                if cell is None:
                    sources.add(pin)
                    continue
                cell_master = netlist.cells[cell][1]
                if cell_master.sequential or not cell_master.inputs:
                    sources.add(netlist.cells[cell][0])
                    continue
                for input_pin, input_net in netlist.cell_pins[cell].items():
                    if cell_master.direction[netlist.base(input_pin)] == "input":
                        queue.append(input_net)
            memo[net] = sources
        sources = memo[net]
        ok = sources == {"scan_en"} and model.constant.get(net) == 1
        found[index] = {"ok": ok, "sources": ", ".join(sorted(sources)) + f" (value {model.constant.get(net, 'X')})"}
    return found


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError(f"{path}:{number} is no chain entry: {line.strip()}")
            chains[fields[2].replace("\\", "")] = (int(fields[0]), int(fields[1]))
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tdec_chan", "tdec_top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chan-netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chan-chains")
    parser.add_argument("--exceptions", required=True, help="constraints as the timer wrote them back")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    level = options.level

    inputs = [options.netlist, options.chains, options.exceptions]
    if level == "tdec_top":
        inputs += [options.chan_netlist, options.chan_chains]
    for path in inputs:
        if not path or not os.path.isfile(path):
            print(f"FAIL: shift_exceptions {level} has no input {path}")
            return 1

    # Read the netlist and the cell models
    print(f"shift_exceptions {level}: reading {options.netlist}")
    modules = read_verilog(options.netlist)
    if level == "tdec_top":
        modules.update({name: module for name, module in read_verilog(options.chan_netlist).items() if name == "tdec_chan"})
    wanted = {master for module in modules.values() for master, _, _ in module.instances if master not in modules}
    wanted = {name for name in wanted if not PHYSICAL_ONLY.match(name)}
    libraries = [os.path.join(os.environ["FLOW_HOME"], path) for path in KIT_LIBERTY]
    missing = [path for path in libraries if not os.path.isfile(path)]
    if missing:
        print(f"FAIL: shift_exceptions {level} has no Liberty {missing[0]}")
        return 1
    masters = read_library(libraries, wanted)
    if wanted - set(masters):
        print(f"FAIL: no Liberty model for {sorted(wanted - set(masters))[:5]}")
        return 1
    netlist = Netlist(modules, level, masters)
    print(f"shift_exceptions {level}: {len(netlist.cells)} cells of {len(masters)} library cells, "
          f"{len(netlist.drivers)} driven nets")

    # Take the chain flops from the stitching reports
    chains = read_chains(options.chains)
    if level == "tdec_top":
        chan_chains = read_chains(options.chan_chains)
        for instance in sorted({cell.split("/")[0] for cell in netlist.cell_index if "/" in cell}):
            chains.update({f"{instance}/{name}": position for name, position in chan_chains.items()})
    chain_cells = set()
    position = {}
    for name, place in chains.items():
        if name not in netlist.cell_index:
            print(f"FAIL: chain flop {name} is not in the netlist")
            return 1
        chain_cells.add(netlist.cell_index[name])
        position[netlist.cell_index[name]] = place
    scan_masters = sum(1 for _, master in netlist.cells if {"SI", "SE"} <= set(master.direction))
    print(f"shift_exceptions {level}: {len(chain_cells)} flops on chains, {scan_masters} scan flops in the netlist")
    if scan_masters != len(chain_cells):
        print(f"FAIL: {scan_masters} scan flops but {len(chain_cells)} on the chains")
        return 1

    # Find what the chains and scan outputs depend on while shifting
    model = ShiftModel(netlist, chain_cells, position)
    scan_enable = scan_enable_sources(model)
    enabled = sum(1 for item in scan_enable.values() if item["ok"])
    selected_d = sum(1 for index in chain_cells
                     if any(netlist.base(pin) == "D" for pin in model.depends_on(index)))
    print(f"shift_exceptions {level}: {len(model.constant)} nets constant with scan_en and scan_mode high, "
          f"{enabled} of {len(chain_cells)} chain flops enabled from scan_en, {selected_d} with D in use")
    off_chain = sorted(netlist.cells[index][0] for index in model.cone_cells if netlist.cells[index][1].sequential)
    print(f"shift_exceptions {level}: shift cone of {len(model.cone_cells)} cells, "
          f"{len(off_chain)} of them state elements off the chains")

    # Judge every false and multicycle path
    exceptions = read_exceptions(options.exceptions)
    report = [f"Shift-mode exceptions of {level}", "", f"Netlist: {options.netlist}",
              f"Constraints as read: {options.exceptions}",
              f"Chain flops: {len(chain_cells)}, every one with its scan enable from scan_en: "
              f"{'yes' if enabled == len(chain_cells) else 'no'}, with D in use while shifting: {selected_d}",
              f"Cells in the shift cone: {len(model.cone_cells)}", "",
              "State elements off the chains in the shift cone:"]
    report += [f"  {name}" for name in off_chain] or ["  none"]
    judged = 0
    failed = 0
    bounds = 0
    for exception in exceptions:
        if exception["command"] in ("set_clock_groups", "set_disable_timing", "set_min_delay"):
            print(f"FAIL: {exception['command']} is not read by this check")
            return 1
        if exception["command"] == "set_max_delay":
            bounds += 1
            continue
        judged += 1
        title = describe_exception(exception)
        verdicts = []
        endpoints, tally = judge(model, exception, verdicts, scan_enable)
        if not endpoints:
            verdicts.append((False, "no endpoint pin found"))
        failures = sum(1 for safe, _ in verdicts if not safe)
        failed += failures
        summary = ", ".join(f"{count} {reason}" for reason, count in tally.items() if count)
        print(f"shift_exceptions {level} exception {judged}: {title}")
        print(f"shift_exceptions {level} exception {judged}: {len(endpoints)} endpoint pins, "
              f"{summary or 'none safe'}, {failures} failed  {'FAIL' if failures else 'pass'}")
        for safe, text in verdicts:
            if not safe:
                print(f"FAIL: {level} {text}")
        report += ["", f"Exception {judged}: {title}", f"  {len(endpoints)} endpoint pins: {summary or 'none safe'}"]
        report += [f"  {'ok  ' if safe else 'FAIL'} {text}" for safe, text in verdicts]
    print(f"shift_exceptions {level}: {bounds} max_delay bounds, left to the timing checks")
    report += ["", f"{bounds} max_delay bounds were not judged here. They are left to the timing checks."]
    with open(options.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    if not judged:
        print(f"FAIL: shift_exceptions {level} found no false or multicycle path in {options.exceptions}")
        return 1
    if failed:
        print(f"shift_exceptions {level}: {failed} endpoint pins used while shifting, report {options.report}")
        return 1
    print(f"shift_exceptions {level}: {judged} exceptions, no endpoint is used while shifting  pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: shift_exceptions: {error}")
        sys.exit(1)
