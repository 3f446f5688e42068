#!/usr/bin/env python3
"""Splice rerouted nets into a layout

    splice.py PATCHED.def ROUTED.def CHANGED.txt START.def OUT.def

Takes the NETS entries of the changed nets from ROUTED.def, where every other net was held as
special wiring, and puts them in place of their unrouted entries in PATCHED.def. Fails unless every
changed net is routed and every other net's entry equals that of START.def, the layout before the
change.
"""

import re
import sys


# NETS entries of a DEF by net name, and the text around them
def read_nets(path):
    with open(path) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            current = match.group(1)
            order.append(current)
            entries[current] = []
        if current is None:
            raise SystemExit(f"{path}: text before the first net")
        entries[current].append(line)
    return lines[:start + 1], order, {name: "".join(text) for name, text in entries.items()}, lines[end:]


def connections(entry):
    head = entry.split("+ ROUTED")[0].split("+ USE")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    patched_path, routed_path, changed_path, start_path, out_path = sys.argv[1:6]
    changed = [line.strip() for line in open(changed_path) if line.strip()]
    head, order, patched, tail = read_nets(patched_path)
    _, _, routed, _ = read_nets(routed_path)
    _, _, start, _ = read_nets(start_path)

    # Take each changed net's routing from the routed copy
    for name in changed:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in patched else escaped
        if key not in patched or key not in routed:
            raise SystemExit(f"net {name} is missing")
        if connections(patched[key]) != connections(routed[key]):
            raise SystemExit(f"net {name} has other pins in the routed copy")
        if "+ ROUTED" not in routed[key] and len(connections(routed[key])) > 1:
            raise SystemExit(f"net {name} is not routed")
        patched[key] = routed[key]

    # Every other net stays as it was
    keys = {name if name in patched else name.replace("[", "\\[").replace("]", "\\]") for name in changed}
    differ = [name for name in order if name not in keys and start.get(name) != patched[name]]
    if differ:
        raise SystemExit(f"{len(differ)} held nets differ from the start, such as {differ[0]}")
    # Count the clock nets, which must all be held
    clocks = [name for name in order if "+ USE CLOCK" in start.get(name, "")]
    moved = [name for name in clocks if name in keys]
    if moved:
        raise SystemExit(f"clock net {moved[0]} is among the changed nets")
    with open(out_path, "w") as handle:
        handle.writelines(head)
        for name in order:
            handle.write(patched[name])
        handle.writelines(tail)
    print(f"{len(keys)} nets rerouted, {len(order) - len(keys)} nets equal to the start, "
          f"the {len(clocks)} clock nets among them")


if __name__ == "__main__":
    main()
