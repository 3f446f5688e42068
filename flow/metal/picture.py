#!/usr/bin/env python3
"""Metal ECO picture

    picture.py FINAL.def CHANGED_NETS.txt OUT.png MACRO.lef...

Draws one level after the release 2.1 metal-only ECO: macros, shaded cells, spares with the used
ones in red, and the changed nets' wiring in one colour a layer, tie nets dashed. Fails if a
changed net is missing or unrouted, or if no spare is used.
"""

import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

SPARE = re.compile(r"^spare_(.+)_(\d+|tie)$")
TIE_NET = re.compile(r"^spare_.+_low$")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
PHYSICAL_CELLS = ("FILLER", "DECAP", "TAPCELL")

# Pick layer colours, red kept for used spares
LAYER_COLOURS = {
    "M1": 0x1f5fd0, "M2": 0x20a040, "M3": 0xff8c00, "M4": 0x8a2be2, "M5": 0x8b4513,
    "M6": 0xe0209c, "M7": 0x008b8b, "M8": 0x9a9a00, "M9": 0x000080, "Pad": 0x404040,
}
OTHER_COLOURS = [0x556b2f, 0x4682b4, 0xb8860b, 0x2f4f4f]
SHADES = [0xf0f0f0, 0xe4e4e4, 0xd8d8d8, 0xcacaca]
MACRO_COLOUR = 0xa8a8a8
SPARE_COLOUR = 0x8ec9ee
USED_COLOUR = 0xe00000
LABEL_COLOUR = 0x900000
BLACK = 0x000000

# Size the picture in pixels
WIDTH = 1600
MARGIN = 16
TITLE = 48
SMALL_PANEL = 800
LARGE_PANEL = 1120
LEGEND_ROW = 22
TEXT_SIZE = 13
LABEL_SIZE = 11
CHARACTER = 0.9
SPARE_MARK = 4
USED_MARK = 10
SHADE_BIN = 6
LEAST_ZOOM = 1.8


# Drop DEF escapes
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Sort numbers numerically
def natural(name):
    return [(0, int(part), "") if part.isdigit() else (1, 0, part) for part in re.split(r"(\d+)", name)]


# Read macro sizes
def read_lefs(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            if size and (kind is None or kind.group(1) in ("BLOCK", "RING", "PAD")):
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


# Cut a DEF section
def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    if start is None:
        return ""
    end = text.index(f"\nEND {name}", start.end())
    return text[start.end():end]


# Split into words
def tokens(statement):
    return statement.replace("(", " ( ").replace(")", " ) ").split()


# Read parenthesised values
def read_values(words, index):
    end = words.index(")", index)
    return words[index + 1:end], end + 1


# Read one routing point
def read_point(words, index, previous):
    values, index = read_values(words, index)
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return (x, y), index


# Parse one net's wiring
def read_routing(words, index):
    wires = []
    rectangles = []
    vias = []
    while index < len(words) and words[index] not in ("+", ";"):
        layer = words[index]
        index += 1
        while words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            index += 1 if words[index] == "TAPER" else 2
        previous = None
        while words[index] not in ("NEW", "+", ";"):
            word = words[index]

            # Join each point to the last; a virtual point starts afresh
            if word == "(":
                point, index = read_point(words, index, previous)
                if previous is not None:
                    wires.append((layer, previous, point))
                previous = point
            elif word == "VIRTUAL":
                previous, index = read_point(words, index + 1, previous)
            elif word == "MASK":
                index += 2

            # Place RECT patches
            elif word == "RECT":
                values, index = read_values(words, index + 1)
                left, bottom, right, top = (int(value) for value in values)
                rectangles.append((layer, (previous[0] + left, previous[1] + bottom,
                                           previous[0] + right, previous[1] + top)))
            else:
                vias.append((word, previous))
                index += 1
                if words[index] in ORIENTATIONS:
                    index += 1
        if words[index] == "NEW":
            index += 1
    return wires, rectangles, vias, index


# Read the wanted nets
def read_nets(text, wanted):
    nets = {}
    for statement in text.split(";"):
        head = statement.lstrip()
        if not head.startswith("-"):
            continue
        name = unescape(head.split(None, 2)[1])
        if name not in wanted:
            continue
        words = tokens(head)[2:] + [";"]
        net = {"connections": [], "wires": [], "rectangles": [], "vias": []}
        index = 0
        while words[index] == "(":
            values, index = read_values(words, index)
            net["connections"].append((unescape(values[0]), values[1]))
        while words[index] != ";":
            if words[index] == "+" and words[index + 1] in WIRING:
                index += 3 if words[index + 1] == "SHIELD" else 2
                wires, rectangles, vias, index = read_routing(words, index)
                net["wires"] += wires
                net["rectangles"] += rectangles
                net["vias"] += vias
            else:
                index += 1
        nets[name] = net
    return nets


# Read the DEF
def read_def(path, wanted):
    text = open(path).read()
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    design = re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1)
    area = re.search(r"^DIEAREA\s+([^;]*);", text, re.M).group(1)
    die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    if len(die) == 2:
        (left, bottom), (right, top) = die
        die = [(left, bottom), (right, bottom), (right, top), (left, top)]
    components = {}
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)"
                        r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
    for statement in section(text, "COMPONENTS").split(";"):
        match = placed.match(statement)
        if match:
            name, master, x, y, orientation = match.groups()
            components[unescape(name)] = (master, int(x), int(y), orientation)
    nets = read_nets(section(text, "NETS"), wanted)
    return units, design, die, components, nets


# Find the spares on changed nets other than their own tie net, which every tie cell drives
def used_spares(nets, components):
    used = {}
    tied = set()
    for net, data in nets.items():
        for instance, _ in data["connections"]:
            match = SPARE.match(instance)
            if not match or instance not in components:
                continue
            if net == f"spare_{match.group(1)}_low":
                tied.add(instance)
            else:
                used.setdefault(instance, set()).add(net)
    return used, sorted(name for name in tied if name.endswith("_tie"))


# Size a macro by orientation
def macro_box(x, y, orientation, size, units):
    width, height = (value * units for value in size)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


# Make a square mark
def square(centre, size):
    return db.DBox(centre, centre).enlarged(size / 2, size / 2)


# Collect shapes in pixels, one layer a style
class Picture:

    # Start with the cover, which save() draws last
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.01
        self.top = self.layout.create_cell("picture")
        self.styles = {}
        self.style("cover", 0xffffff)

    # Add a style, solid or outlined
    def style(self, key, colour, fill=True, width=1, line_style=0):
        index = self.layout.layer(len(self.styles), 0)
        self.styles[key] = (index, colour, fill, width, line_style)

    # Get a style's shapes
    def shapes(self, key):
        return self.top.shapes(self.styles[key][0])

    # Write a text, covering the dot that KLayout draws at its origin
    def text(self, key, string, x, y, size):
        x, y = round(x), round(y)
        self.shapes(key).insert(db.DText(string, db.DTrans(db.DVector(x, y)), size, 2))
        self.shapes("cover").insert(db.DBox(x - 0.5, y - 0.5, x + 0.5, y + 0.5))

    # Render, later styles on top
    def save(self, path, width, height):
        view = lay.LayoutView()
        view.set_config("drawing-workers", "1")
        index = view.create_layout(True)
        view.cellview(index).layout().assign(self.layout)
        view.cellview(index).set_cell_name("picture")
        order = [key for key in self.styles if key != "cover"] + ["cover"]
        for layer, colour, fill, line_width, line_style in (self.styles[key] for key in order):
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(layer).layer}/0@1"
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0 if fill else 1
            properties.width = line_width
            properties.line_style = line_style
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "2")
        view.set_config("text-lazy-rendering", "false")
        view.max_hier()
        view.zoom_box(db.DBox(0, 0, width, height))
        view.save_image(path, width, height)


# Map a box of DEF coordinates onto pixels
class Panel:

    # Fit the source into the target's top left
    def __init__(self, source, target):
        self.scale = min(target.width() / source.width(), target.height() / source.height())
        self.source = source
        self.target = db.DBox(target.left, target.top - source.height() * self.scale,
                              target.left + source.width() * self.scale, target.top)

    # Map a point
    def point(self, x, y):
        return db.DPoint(self.target.left + (x - self.source.left) * self.scale,
                         self.target.bottom + (y - self.source.bottom) * self.scale)

    # Map and clip a box
    def box(self, box):
        return db.DBox(self.point(box.left, box.bottom), self.point(box.right, box.top)) & self.target

    # Map and clip an edge
    def edge(self, start, end):
        return db.DEdge(self.point(*start), self.point(*end)).clipped(self.target)

    # Test a DEF point
    def contains(self, x, y):
        return self.source.contains(db.DPoint(x, y))


# Draw one panel
def draw_panel(picture, panel, level, marks):
    units, die, components, cells, macros, spares, used, nets, sizes = level

    # Shade cells by count
    bin_size = SHADE_BIN / panel.scale
    counts = {}
    for name in cells:
        _, x, y, _ = components[name]
        if panel.contains(x, y):
            key = (math.floor(x / bin_size), math.floor(y / bin_size))
            counts[key] = counts.get(key, 0) + 1
    if counts:
        full = sorted(counts.values())[int(len(counts) * 0.95)]
        for (column, row), count in counts.items():
            level_index = min(len(SHADES) - 1, int(len(SHADES) * count / (full + 1)))
            box = panel.box(db.DBox(column, row, column + 1, row + 1) * bin_size)
            if not box.empty():
                picture.shapes(f"shade{level_index}").insert(box)

    # Draw the macros
    for name in macros:
        master, x, y, orientation = components[name]
        box = panel.box(macro_box(x, y, orientation, sizes[master], units))
        if not box.empty() and box.area() > 0:
            picture.shapes("macro").insert(box)

    # Draw the die outline
    for start, end in zip(die, die[1:] + die[:1]):
        edge = panel.edge(start, end)
        if edge:
            picture.shapes("die").insert(edge)

    # Mark the spares
    for name in spares:
        _, x, y, _ = components[name]
        if panel.contains(x, y):
            centre = panel.point(x, y) + db.DVector(SPARE_MARK / 2, SPARE_MARK / 2)
            if name in used:
                picture.shapes("used").insert(square(centre, USED_MARK))
                marks.append((name, centre))
            else:
                picture.shapes("spare").insert(square(centre, SPARE_MARK))

    # Draw the wiring
    for net, data in nets.items():
        kind = "tie" if TIE_NET.match(net) else "wire"
        for layer, start, end in data["wires"]:
            edge = panel.edge(start, end)
            if edge:
                picture.shapes(f"{kind} {layer}").insert(edge)
        for layer, corners in data["rectangles"]:
            box = panel.box(db.DBox(*corners))
            if not box.empty():
                picture.shapes(f"{kind} {layer}").insert(box)


# Place each label on the first free spot around its mark, off the wires where it can be
def draw_labels(picture, marks, bounds, wires):
    taken = [square(centre, USED_MARK) for _, centre in marks]
    for name, centre in sorted(marks, key=lambda mark: (-mark[1].y, mark[1].x)):
        width = len(name) * LABEL_SIZE * CHARACTER
        fallback = None
        choice = None
        for ring in range(1, 30):
            radius = USED_MARK / 2 + 3 + (ring - 1) * LABEL_SIZE * 0.8
            for step in range(16):
                angle = math.pi * 2 * step / 16
                x = centre.x + radius * math.cos(angle) - width * (1 - math.cos(angle)) / 2
                y = centre.y + radius * math.sin(angle) - LABEL_SIZE / 2
                box = db.DBox(x, y, x + width, y + LABEL_SIZE).enlarged(2, 2)
                if not (bounds.contains(box.p1) and bounds.contains(box.p2)):
                    continue
                if any(box.overlaps(other) for other in taken):
                    continue
                fallback = fallback or (x, y, box, ring)
                if not any(wire.clipped(box) for wire in wires):
                    choice = (x, y, box, ring)
                    break
            if choice or (fallback and ring > 6):
                break
        x, y, box, ring = choice or fallback or (centre.x, centre.y, db.DBox(centre, centre), 1)
        taken.append(box)
        picture.text("label", name, x, y, LABEL_SIZE)
        if ring > 1:
            target = db.DPoint(min(max(centre.x, x), x + width), min(max(centre.y, y), y + LABEL_SIZE))
            picture.shapes("leader").insert(db.DEdge(centre, target))


def main():
    sys.stdout.reconfigure(line_buffering=True)
    if len(sys.argv) < 4:
        raise SystemExit(__doc__.split("\n\n")[1])
    def_path, changed_path, out = sys.argv[1:4]

    # Read the inputs
    sizes = read_lefs(sys.argv[4:])
    print(f"Read {len(sys.argv) - 4} LEFs: {len(sizes)} macros")
    changed = list(dict.fromkeys(unescape(line.strip()) for line in open(changed_path) if line.strip()))
    units, design, die, components, nets = read_def(def_path, set(changed))
    spares = {name for name in components if SPARE.match(name)}
    macros = {name for name, (master, *_) in components.items() if master in sizes}
    cells = [name for name, (master, *_) in components.items()
             if name not in macros and not master.startswith(PHYSICAL_CELLS)]
    print(f"Read {def_path}: design {design}, {len(components)} components, {len(cells)} cells, "
          f"{len(macros)} macros, {len(spares)} spares, {len(changed)} changed nets")

    # Warn of macros without LEF
    unknown = sorted({components[name][0] for name in cells if "_ASAP7_" not in components[name][0]})
    if unknown:
        print(f"Warning: no LEF for {', '.join(unknown)}; drawn as standard cells")

    # Check every changed net
    problems = []
    for net in changed:
        if net not in nets:
            problems.append(f"changed net {net} is not in the NETS of {def_path}")
        elif not (nets[net]["wires"] or nets[net]["rectangles"] or nets[net]["vias"]):
            problems.append(f"changed net {net} has no routing")

    # List the used spares
    used, ties = used_spares(nets, components)
    print(f"Spares used: {len(used)}")
    for name in sorted(used, key=natural):
        print(f"  {name} {components[name][0]}: {', '.join(sorted(used[name], key=natural))}")
    print(f"Tie cells of changed tie nets, not counted as used: {', '.join(sorted(ties, key=natural)) or 'none'}")
    if not used:
        problems.append("no spare is used by the changed nets")
    if problems:
        for problem in problems:
            print(f"Error: {problem}")
        raise SystemExit(1)

    # Sum wire length per layer
    layers = sorted({wire[0] for net in nets.values() for wire in net["wires"] + net["rectangles"]},
                    key=lambda name: (0, int(name[1:]), "") if re.fullmatch(r"M\d+", name) else (1, 0, name))
    lengths = {layer: [0.0, 0.0] for layer in layers}
    for net, data in nets.items():
        for layer, start, end in data["wires"]:
            length = math.hypot(end[0] - start[0], end[1] - start[1]) / units
            lengths[layer][bool(TIE_NET.match(net))] += length
    tie_nets = [net for net in changed if TIE_NET.match(net)]
    print(f"Nets drawn: {len(changed)}, {len(tie_nets)} of them tie nets, "
          f"{sum(len(data['vias']) for data in nets.values())} vias not drawn")
    print("Wire length drawn per layer: all (logic nets + tie nets)")
    for layer in layers:
        logic, tie = lengths[layer]
        print(f"  {layer}: {logic + tie:.1f} um ({logic:.1f} + {tie:.1f})")

    # Bound the changed area
    die_box = db.DBox()
    for x, y in die:
        die_box += db.DPoint(x, y)
    area = db.DBox()
    for name in used:
        area += db.DPoint(*components[name][1:3])
    for data in nets.values():
        for _, start, end in data["wires"]:
            area += db.DPoint(*start)
            area += db.DPoint(*end)
    area = area.enlarged(max(area.width(), area.height()) * 0.06 + die_box.width() * 0.01,
                         max(area.width(), area.height()) * 0.06 + die_box.height() * 0.01) & die_box

    # Lay out the picture, with an inset when the changed area is small
    legend_height = (len(layers) + 6) * LEGEND_ROW
    small = Panel(die_box, db.DBox(MARGIN, MARGIN, MARGIN + SMALL_PANEL, MARGIN + SMALL_PANEL))
    right = MARGIN * 2 + SMALL_PANEL
    inset_space = db.DBox(right, MARGIN * 2 + legend_height, WIDTH - MARGIN, MARGIN + SMALL_PANEL - LEGEND_ROW)
    inset = Panel(area, inset_space)
    with_inset = inset.scale / small.scale >= LEAST_ZOOM
    if with_inset:
        main_panel = small
    else:
        main_panel = Panel(die_box, db.DBox(MARGIN, MARGIN, MARGIN + LARGE_PANEL, MARGIN + LARGE_PANEL))
        right = MARGIN * 2 + LARGE_PANEL
    height = round(main_panel.target.top + TITLE)
    picture = Picture()

    # Make styles bottom up
    for index, colour in enumerate(SHADES):
        picture.style(f"shade{index}", colour)
    picture.style("macro", MACRO_COLOUR)
    picture.style("die", BLACK, fill=False, width=2)
    picture.style("frame", BLACK, fill=False, width=1, line_style=2)
    picture.style("spare", SPARE_COLOUR)
    picture.style("used", USED_COLOUR)
    colours = {layer: LAYER_COLOURS.get(layer, OTHER_COLOURS[index % len(OTHER_COLOURS)])
               for index, layer in enumerate(layers)}
    for layer in layers:
        picture.style(f"tie {layer}", colours[layer], fill=False, width=1, line_style=2)
    for layer in layers:
        picture.style(f"wire {layer}", colours[layer], fill=False, width=2)
    picture.style("leader", LABEL_COLOUR, fill=False)
    picture.style("label", LABEL_COLOUR)
    picture.style("text", BLACK)

    # Draw the die and inset
    level = (units, die, components, cells, macros, spares, used, nets, sizes)
    main_marks = []
    draw_panel(picture, main_panel, level, main_marks)
    labelled = main_panel
    marks = main_marks
    if with_inset:
        inset_marks = []
        draw_panel(picture, inset, level, inset_marks)
        picture.shapes("frame").insert(main_panel.box(area))
        picture.shapes("die").insert(inset.target)
        zoom = inset.scale / main_panel.scale
        caption = f"Dashed area, {zoom:.1f} times larger"
        picture.text("text", caption, inset.target.left, inset.target.top + 6, TEXT_SIZE)
        labelled = inset
        marks = inset_marks
    print(f"Drawing {'with' if with_inset else 'without'} an inset of the changed area")

    # Label the used spares
    wires = []
    for shapes_key in picture.styles:
        if shapes_key.startswith(("wire ", "tie ")):
            wires += [shape.dedge for shape in picture.shapes(shapes_key).each() if shape.is_edge()]
    draw_labels(picture, marks, labelled.target.enlarged(-2, -2), wires)

    # Write the title twice, for weight
    title = f"{design} release 2.1 ECO: {len(used)} spares used, {len(changed)} nets rerouted"
    for offset in (0, 0.8):
        picture.text("text", title, MARGIN + offset, height - TITLE + 14, 20)

    # Write the legend
    x = right
    y = (MARGIN + legend_height if with_inset else main_panel.target.top) - LEGEND_ROW / 2
    swatch = 30

    def legend_row(string):
        picture.text("text", string, x + swatch + 10, y - TEXT_SIZE / 2, TEXT_SIZE)

    for layer in layers:
        picture.shapes(f"wire {layer}").insert(db.DEdge(x, y, x + swatch, y))
        legend_row(f"{layer}: {sum(lengths[layer]):.0f} um of changed wiring")
        y -= LEGEND_ROW
    if layers:
        picture.shapes(f"tie {layers[0]}").insert(db.DEdge(x, y, x + swatch, y))
        legend_row("tie net spare_*_low, dashed")
        y -= LEGEND_ROW
    picture.shapes("used").insert(square(db.DPoint(x + swatch / 2, y), USED_MARK))
    legend_row("used spare")
    y -= LEGEND_ROW
    picture.shapes("spare").insert(square(db.DPoint(x + swatch / 2, y), SPARE_MARK))
    legend_row("spare cell")
    y -= LEGEND_ROW
    picture.shapes("macro").insert(db.DBox(x, y - 7, x + swatch, y + 7))
    legend_row("macro")
    y -= LEGEND_ROW
    picture.shapes(f"shade{len(SHADES) - 1}").insert(db.DBox(x, y - 7, x + swatch, y + 7))
    legend_row("standard cells, shaded by count")

    # Render the picture
    picture.save(out, WIDTH, height)
    print(f"Wrote {out}: {WIDTH} x {height} px")


if __name__ == "__main__":
    main()
