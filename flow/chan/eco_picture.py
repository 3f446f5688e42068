#!/usr/bin/env python3
"""Channel ECO picture

    eco_picture.py ECO.def START.def OUT.png MACRO.lef...

Draws the partition's macros and cells from its DEF, with the cells that the ECO added in red
and the places of the gates it removed in blue.
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay


# Read the die, the placed components and the macro sizes of a DEF
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return units, die, cells


# Read the size of each macro from its LEF
def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def main():
    eco_path, start_path, out = sys.argv[1:4]
    sizes = read_sizes(sys.argv[4:])
    units, die, cells = read_def(eco_path)
    _, _, start = read_def(start_path)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("tdec_chan")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "cell", "added", "removed"])}
    top.shapes(layers["die"]).insert(db.Box(*die))

    # Draw cells as small boxes, macros at their size
    site = int(0.054 * units)
    row = int(0.27 * units)
    for name, (master, x, y) in cells.items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master.startswith("fakeram"):
            width, height = sizes[master]
            top.shapes(layers["macro"]).insert(db.Box(x, y, x + int(width * units), y + int(height * units)))
            continue
        kind = "cell" if name in start else "added"
        top.shapes(layers[kind]).insert(db.Box(x, y, x + 4 * site, y + row))
    for name, (master, x, y) in start.items():
        if name not in cells and not master.startswith(("FILLER", "DECAP")):
            top.shapes(layers["removed"]).insert(db.Box(x - row, y - row, x + 4 * site + row, y + 2 * row))

    # Render with one colour a layer
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).set_cell_name("tdec_chan")
    colours = {"die": 0x000000, "macro": 0x808080, "cell": 0xc8c8c8, "added": 0xff0000, "removed": 0x0050ff}
    for name, colour in colours.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if name in ("added", "removed", "macro") else 1
        properties.transparent = name == "die"
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(out, 1600, 1600)
    added = sum(1 for name in cells if name not in start and not cells[name][0].startswith(("FILLER", "DECAP")))
    print(f"Wrote {out}: {added} added cells in red, removed gates in blue")


if __name__ == "__main__":
    main()
