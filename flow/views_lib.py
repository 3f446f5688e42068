#!/usr/bin/env python3
"""Timing model checks"""

import argparse
import re
import sys
from collections import defaultdict


def tokens(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z_][\w.\[\]]*|[-+]?\d[\w.+-]*|[{}();:,]', text)


def parse(text):
    """Nested groups as (name, value or arguments, body or None)."""
    words = tokens(text)
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(words):
            word = words[position]
            position += 1
            if word == "}":
                return items
            if words[position] == ":":
                items.append((word, words[position + 1].strip('"'), None))
                position += 2
                if words[position] == ";":
                    position += 1
            elif words[position] == "(":
                position += 1
                arguments = []
                while words[position] != ")":
                    if words[position] != ",":
                        arguments.append(words[position].strip('"'))
                    position += 1
                position += 1
                if position < len(words) and words[position] == "{":
                    position += 1
                    items.append((word, arguments, group()))
                else:
                    if position < len(words) and words[position] == ";":
                        position += 1
                    items.append((word, arguments, None))
            else:
                raise ValueError(f"unexpected word {word!r} near word {position}")
        return items

    return group()


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",")]


class Model:
    """The one cell of a timing model, with its pins, arcs and table templates."""

    def __init__(self, path):
        with open(path) as handle:
            tree = parse(handle.read())
        if len(tree) != 1 or tree[0][0] != "library":
            raise ValueError(f"{path}: no library group")
        library = tree[0][2]
        self.templates = {}
        for name, arguments, body in library:
            if name == "lu_table_template":
                self.templates[arguments[0]] = body
        cells = [body for name, arguments, body in library if name == "cell"]
        if len(cells) != 1:
            raise ValueError(f"{path}: {len(cells)} cells, not one")
        self.pins = {}
        self.collect(cells[0])
        if not self.pins:
            raise ValueError(f"{path}: the cell has no pins")

    def collect(self, items):
        for name, arguments, body in items:
            if name == "pin" and body is not None:
                self.pins[arguments[0]] = body
            elif name == "bus" and body is not None:
                self.collect(body)

    def direction(self, pin):
        return next(value for name, value, body in self.pins[pin] if name == "direction")

    def arcs(self, pin):
        """(related pin, timing type, early, {table name: (template, table)}) of each timing group."""
        found = []
        for name, arguments, body in self.pins[pin]:
            if name != "timing":
                continue
            attributes = {key: value for key, value, table in body if table is None}
            tables = {key: (value[0] if value else None, table) for key, value, table in body if table is not None}
            found.append((attributes.get("related_pin"), attributes.get("timing_type"),
                          "sdf_cond" in attributes, tables))
        return found

    def lookup(self, table, template, point):
        """Value of a table at a point, linear between and beyond its indices."""
        axes = []
        variables = {}
        for name, value, _ in self.templates.get(template, []):
            if name.startswith("variable_"):
                variables[name[-1]] = value
        for number in "123":
            index = [numbers(value) for name, value, _ in table if name == f"index_{number}"]
            if not index:
                index = [numbers(value) for name, value, _ in self.templates.get(template, [])
                         if name == f"index_{number}"]
            if index:
                axes.append((variables[number], index[0]))
        rows = [numbers([row]) for name, value, _ in table if name == "values" for row in value]
        values = rows if len(axes) > 1 else [[value for row in rows for value in row]]
        if len(axes) == 1:
            axes = [("unused", [0.0])] + axes

        def weights(axis):
            variable, index = axis
            x = point[variable] if variable != "unused" else 0.0
            if len(index) == 1:
                return [(0, 1.0)]
            low = max(0, min(len(index) - 2, next((i for i in range(len(index) - 1) if x < index[i + 1]),
                                                   len(index) - 2)))
            share = (x - index[low]) / (index[low + 1] - index[low])
            return [(low, 1.0 - share), (low + 1, share)]

        return sum(w1 * w2 * values[i][j] for i, w1 in weights(axes[0]) for j, w2 in weights(axes[1]))


def values(model, pin, load):
    """{(clock, kind): ps} of a pin: setup and hold of an input, late and early delay of an output."""
    # The timer adds the pin's own capacitance, where the model's load axis starts, to the load outside.
    own = [float(value) for name, value, body in model.pins[pin] if name == "capacitance"]
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": load + (own[0] if own else 0.0)}
    found = {}
    for clock, kind, early, tables in model.arcs(pin):
        if kind in ("setup_rising", "hold_rising"):
            names = ("rise_constraint", "fall_constraint")
            key = (clock, kind.split("_")[0])
            pick = max
        elif kind == "rising_edge":
            # The model writes each output's early delays in a second group, marked by an sdf_cond.
            names = ("cell_rise", "cell_fall")
            key = (clock, "early" if early else "late")
            pick = min if early else max
        else:
            continue
        for name in names:
            if name not in tables:
                continue
            template, table = tables[name]
            value = model.lookup(table, template, point)
            found[key] = pick(found[key], value) if key in found else value
    return found


def check_corners(args):
    models = {corner: Model(f"{args.dir}/{args.level}_{corner}.lib") for corner in ("SS", "TT", "FF")}
    failed = False
    names = set(models["SS"].pins)
    for corner, model in models.items():
        if set(model.pins) != names:
            print(f"FAIL: the {corner} model's pins differ from the SS model's")
            failed = True
    late = defaultdict(dict)
    for corner, model in models.items():
        for pin in sorted(names):
            for (clock, kind), value in values(model, pin, args.load).items():
                if kind == "late":
                    late[(pin, clock)][corner] = value
    disorder = [key for key, corners in late.items()
                if len(corners) == 3 and not corners["FF"] < corners["TT"] < corners["SS"]]
    for pin, clock in disorder[:10]:
        corners = late[(pin, clock)]
        print(f"FAIL: {pin} from {clock}: FF {corners['FF']:.1f}, TT {corners['TT']:.1f}, SS {corners['SS']:.1f} ps")
    if disorder:
        failed = True
    if not late:
        print(f"FAIL: no clock-to-output arc in the {args.level} models")
        failed = True
    else:
        summary = ", ".join(f"{corner} {max(corners[corner] for corners in late.values()):.1f}"
                            for corner in ("SS", "TT", "FF"))
        print(f"{args.level}: {len(names)} pins in each model, {len(late)} clock-to-output arcs, "
              f"longest at {args.load:g} fF: {summary} ps, {len(disorder)} out of corner order")
    print(f"views_corners {args.level}: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


def read_table(path):
    """Ports with their group, direction and clock, and {(port, clock, kind): ps} of a port timing table."""
    timed = {}
    ports = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6:
                raise ValueError(f"{path}: unread line {line.strip()!r}")
            group, port, direction, clock, kind, value = words
            ports[port] = (group, direction, clock)
            if kind != "none":
                timed[(port, clock, kind)] = float(value)
    if not timed:
        raise ValueError(f"{path}: no timed port")
    return ports, timed


def optimism(kind, model, flat):
    """How much less the model asks than flat timing: a smaller setup, hold or late delay, or a longer early delay."""
    return model - flat if kind == "early" else flat - model


def compare(args):
    model = Model(args.model)
    ports, flat = read_table(args.flat)
    timer_ports, timer = read_table(args.timer)
    failed = False
    rows = defaultdict(list)
    for port, (group, direction, clock) in sorted(ports.items()):
        if port not in model.pins or port not in timer_ports:
            print(f"FAIL: {port} is not a pin of the model")
            failed = True
            continue
        tables = {kind: value for (related, kind), value in values(model, port, args.load).items() if related == clock}
        kinds = ("setup", "hold") if direction == "input" else ("late", "early")
        if not tables and not any((port, clock, kind) in flat for kind in kinds):
            rows[(group, direction, "untimed")].append(port)
            continue
        for kind in kinds:
            key = (port, clock, kind)
            if kind not in tables or key not in flat or key not in timer:
                where = [name for name, found in (("the model's tables", kind in tables), ("flat timing", key in flat),
                                                  ("the model in the timer", key in timer)) if found]
                print(f"FAIL: {port} {kind} from {clock} is only in {', '.join(where) or 'nothing'}")
                failed = True
                continue
            rows[(group, direction, kind)].append((port, tables[kind], timer[key], flat[key]))

    lines = [f"# {args.corner}: {args.model} against flat timing, outputs at {args.load:g} fF outside",
             "# Optimism is how much less the model asks than flat timing, in ps; the worst values are the",
             "# largest setup, hold and late delay, and the smallest early delay.",
             "# group direction kind ports flat_worst | tables: worst optimism_min optimism_max |"
             " timer: worst optimism_min optimism_max"]
    for (group, direction, kind), entries in sorted(rows.items()):
        if kind == "untimed":
            lines.append(f"{group} {direction} untimed {len(entries)}: {' '.join(entries)}")
            continue
        pick = min if kind == "early" else max
        fields = [group, direction, kind, str(len(entries)), f"{pick(entry[3] for entry in entries):.1f}"]
        for column in (1, 2):
            gaps = [optimism(kind, entry[column], entry[3]) for entry in entries]
            fields += ["|", f"{pick(entry[column] for entry in entries):.1f}", f"{min(gaps):.1f}", f"{max(gaps):.1f}"]
        lines.append(" ".join(fields))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"views_compare {args.corner}: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


def wrapper(args):
    """A module that holds the level's model under the level's own ports, from the level's netlist."""
    with open(args.netlist) as handle:
        text = handle.read()
    header = re.search(rf"module\s+{re.escape(args.module)}\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"{args.netlist}: no module {args.module}")
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():text.index("endmodule", header.end())]
    declared = {name: (direction, width or "")
                for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*(\w+)\s*;", body, re.M)}
    missing = [name for name in names if name not in declared]
    if missing:
        raise ValueError(f"{args.netlist}: ports without a declaration: {' '.join(missing[:5])}")
    lines = ["// Generated by flow/views_lib.py: the model of " + args.module + " under its own ports",
             f"module {args.module}_wrapper ({', '.join(names)});"]
    lines += [f"  {declared[name][0]} {declared[name][1]} {name};".replace("  ", " ").replace("( ", "(")
              for name in names]
    lines.append(f"  {args.module} u_model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrapper {args.out}: {len(names)} ports")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    corners = commands.add_parser("corners", help="pins and clock-to-output order of the SS, TT and FF models")
    corners.add_argument("--level", required=True)
    corners.add_argument("--dir", required=True)
    corners.add_argument("--load", type=float, required=True, help="output load outside, in fF")
    against = commands.add_parser("compare", help="the top's model against flat port timing")
    against.add_argument("--corner", required=True)
    against.add_argument("--model", required=True)
    against.add_argument("--flat", required=True, help="port timing table of the flat top")
    against.add_argument("--timer", required=True, help="port timing table of the model in the timer")
    against.add_argument("--load", type=float, required=True, help="output load outside, in fF")
    against.add_argument("--out", required=True)
    wrap = commands.add_parser("wrapper", help="a netlist that holds a level's model under its ports")
    wrap.add_argument("--netlist", required=True)
    wrap.add_argument("--module", required=True)
    wrap.add_argument("--out", required=True)
    args = parser.parse_args()
    run = {"corners": check_corners, "compare": compare, "wrapper": wrapper}[args.command]
    try:
        return run(args)
    except (OSError, ValueError, KeyError, StopIteration, IndexError) as error:
        print(f"FAIL: {error!r}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
