#!/usr/bin/env python3
"""Clock gate picture"""

import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

USAGE = "usage: picture.py FINAL.def OUT.png TITLE MACRO.lef..."

GATE_CELL = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
FLOP_CELL = re.compile(r"(DFF|SDF)\w*_ASAP7_75t_\w+$")
BUFFER_CELL = re.compile(r"(BUF|INV|HB)\w*_ASAP7_75t_\w+$")
STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_\w+$")
PHYSICAL_CELL = re.compile(r"(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+$")
HIERARCHY = re.compile(r"[./]")
GATE_OUTPUT = "GCLK"
BUFFER_OUTPUT = "Y"
FLOP_CLOCK = "CLK"

# Treat an empty die corner as the L's notch only when it is this share of both sides
LEAST_NOTCH = 0.1

# Pick colours
SHADES = [0xf0f0f0, 0xe2e2e2, 0xd2d2d2, 0xc0c0c0]
MACRO_COLOURS = [0xb4c8e0, 0xa0a0a0, 0xc8b48c, 0x9cc0a0]
GATE_COLOUR = 0xe00000
LABEL_COLOUR = 0x900000
WHITE = 0xffffff
BLACK = 0x000000

# Size the picture in pixels
WIDTH = 1600
MARGIN = 16
PANEL = 1120
TITLE_HEIGHT = 48
TITLE_SIZE = 20
LEGEND_ROW = 22
TEXT_SIZE = 13
LABEL_SIZE = 12
MACRO_LABEL_SIZE = 16
LINE_SPACING = 1.3
SMALLEST_LABEL = 9
CHARACTER = 0.9
GATE_MARK = 7
SHADE_BIN = 6


class PictureError(Exception):
    pass


# Report progress
def progress(text):
    print(f"picture: {text}", flush=True)


# Read a whole file
def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise PictureError(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise PictureError(f"cannot read {path}: not a text file")


# Drop DEF escapes
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Sort numbers numerically
def natural(name):
    return [(0, int(part), "") if part.isdigit() else (1, 0, part) for part in re.split(r"(\d+)", name or "")]


# Read macro sizes
def read_lefs(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        found = 0
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            if size is None:
                raise PictureError(f"{path}: macro {name} has no SIZE")
            if kind is None or kind.group(1) in ("BLOCK", "RING", "PAD"):
                sizes[name] = (float(size.group(1)), float(size.group(2)))
                found += 1
        if not found:
            raise PictureError(f"{path}: no block macro found")
    return sizes


# Cut a DEF section and its declared count
def section(text, name, path):
    start = re.search(rf"^\s*{name}\s+(\d+)\s*;", text, re.M)
    if start is None:
        raise PictureError(f"{path}: no {name} section")
    end = re.compile(rf"^\s*END\s+{name}\b", re.M).search(text, start.end())
    if end is None:
        raise PictureError(f"{path}: {name} has no END {name}")
    return text[start.end():end.start()], int(start.group(1))


# Split a section into statements
def statements(body):
    return [statement.strip() for statement in body.split(";") if statement.strip()]


# Read the placed components
def read_components(text, path):
    body, declared = section(text, "COMPONENTS", path)
    head = re.compile(r"-\s+(\S+)\s+(\S+)")
    placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(F?[NSEW])\b")
    components = {}
    for statement in statements(body):
        match = head.match(statement)
        if match is None:
            raise PictureError(f"{path}: cannot parse component: {statement[:100]}")
        place = placement.search(statement, match.end())
        if place is None:
            raise PictureError(f"{path}: component {unescape(match.group(1))} is not placed")
        x, y, orientation = place.groups()
        components[unescape(match.group(1))] = (match.group(2), int(x), int(y), orientation)
    if len(components) != declared:
        raise PictureError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return components


# Read each net's connections, up to its first option
def read_nets(text, path):
    body, declared = section(text, "NETS", path)
    head = re.compile(r"-\s+(\S+)")
    connection = re.compile(r"\s*\(\s*(\S+)\s+(\S+?)(?:\s+\+\s*SYNTHESIZED)?\s*\)")
    tail = re.compile(r"\s*(\+|$)")
    nets = {}
    for statement in statements(body):
        match = head.match(statement)
        if match is None:
            raise PictureError(f"{path}: cannot parse net: {statement[:100]}")
        position = match.end()
        pins = []
        while (pin := connection.match(statement, position)) is not None:
            pins.append((unescape(pin.group(1)), pin.group(2)))
            position = pin.end()
        if tail.match(statement, position) is None:
            excerpt = " ".join(statement[position:].split()[:8])
            raise PictureError(f"{path}: cannot parse net {unescape(match.group(1))} at: {excerpt}")
        nets[unescape(match.group(1))] = pins
    if len(nets) != declared:
        raise PictureError(f"{path}: NETS declares {declared}, {len(nets)} read")
    return nets


# Read rows as boxes, one row pitch high
def read_rows(text, path):
    found = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                       r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if len(found) != len(re.findall(r"^\s*ROW\s", text, re.M)):
        raise PictureError(f"{path}: cannot parse every ROW as ROW name site x y orient DO n BY m STEP dx dy")
    heights = sorted({int(row[1]) for row in found})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    boxes = []
    for x, y, columns, lines, step_x, step_y in (tuple(int(value) for value in row) for row in found):
        width = columns * step_x
        height = (lines - 1) * step_y + pitch
        boxes.append(db.DBox(x, y, x + width, y + height))
    return boxes


# Read the DEF
def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    area = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not (units and design and area):
        raise PictureError(f"{path}: no UNITS, DESIGN or DIEAREA, not a DEF")
    corners = [db.DPoint(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    die = db.DPolygon(db.DBox(*corners) if len(corners) == 2 else corners)
    if len(corners) < 2 or die.area() == 0:
        raise PictureError(f"{path}: cannot parse DIEAREA {area.group(1).strip()}")
    size = die.bbox()
    progress(f"read the header of {path}: design {design.group(1)}, die {size.width() / int(units.group(1)):.3f} x "
             f"{size.height() / int(units.group(1)):.3f} um")
    components = read_components(text, path)
    progress(f"read {len(components)} components")
    nets = read_nets(text, path)
    progress(f"read {len(nets)} nets")
    return int(units.group(1)), design.group(1), die, read_rows(text, path), components, nets


# Size a macro by orientation
def macro_box(x, y, orientation, size, units):
    width, height = (value * units for value in size)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


# Find the largest empty corner of the die, each corner mirrored onto the upper right
def find_notch(die, boxes):
    best = None
    for mirror in (db.DCplxTrans(), db.DCplxTrans(1, 180, True, 0, 0), db.DCplxTrans(1, 0, True, 0, 0),
                   db.DCplxTrans(1, 180, False, 0, 0)):
        corner = mirror * die
        shapes = [mirror * box for box in boxes]
        for floor in sorted({corner.bottom} | {box.top for box in shapes if box.top < corner.top}):
            side = max([box.right for box in shapes if box.top > floor] + [corner.left])
            if side >= corner.right:
                continue
            notch = db.DBox(side, floor, corner.right, corner.top)
            if best is None or notch.area() > best.area():
                best = mirror.inverted() * notch
    if best is None or best.width() < LEAST_NOTCH * die.width() or best.height() < LEAST_NOTCH * die.height():
        return None
    return best


# Trace a gate through buffers and inverters to the flops' clock pins
def trace_gate(gate, nets, net_of, components, sizes):
    start = net_of.get((gate, GATE_OUTPUT))
    if start is None:
        raise PictureError(f"clock gate {gate} has no {GATE_OUTPUT} net")
    flops = set()
    macro_pins = set()
    seen = {start}
    waiting = [start]
    while waiting:
        for instance, pin in nets[waiting.pop()]:
            if instance == "PIN" or instance not in components:
                continue
            master = components[instance][0]
            if FLOP_CELL.match(master) and pin == FLOP_CLOCK:
                flops.add(instance)
            elif BUFFER_CELL.match(master) and pin != BUFFER_OUTPUT:
                output = net_of.get((instance, BUFFER_OUTPUT))
                if output is not None and output not in seen:
                    seen.add(output)
                    waiting.append(output)
            elif master in sizes:
                macro_pins.add(f"{instance}/{pin}")
    return flops, macro_pins


# Take the first hierarchy level as the unit
def unit_of(name):
    parts = HIERARCHY.split(name)
    return parts[0] if len(parts) > 1 else None


# Drop the hierarchy levels that every macro of a master shares, at either end
def short_names(names):
    parts = [re.split(r"(?=[./])", name) for name in names]
    shortest = min(len(split) for split in parts)
    head = tail = 0
    if len(names) > 1:
        while head + tail + 1 < shortest and len({split[head] for split in parts}) == 1:
            head += 1
        while head + tail + 1 < shortest and len({split[-1 - tail] for split in parts}) == 1:
            tail += 1
    short = {name: "".join(split[head:len(split) - tail]).lstrip("./") for name, split in zip(names, parts)}
    if not head + tail:
        return short, ""
    first = parts[0]
    middle = first[head][0] + "*" if head else "*"
    return short, "".join(first[:head]) + middle + "".join(first[len(first) - tail:])


# Estimate a text's width in pixels
def text_width(string, size):
    return len(string) * size * CHARACTER


# Collect shapes in pixels, one layer a style
class Picture:

    # Start with the cover, which save() draws last
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.01
        self.top = self.layout.create_cell("picture")
        self.styles = {}
        self.style("cover", WHITE)

    # Add a style, solid or outlined
    def style(self, key, colour, fill=True, width=1):
        index = self.layout.layer(len(self.styles), 0)
        self.styles[key] = (index, colour, fill, width)

    # Get a style's shapes
    def shapes(self, key):
        return self.top.shapes(self.styles[key][0])

    # Write a text, covering the dot that KLayout draws at its origin
    def text(self, key, string, x, y, size, upright=False):
        x, y = round(x), round(y)
        transformation = db.DTrans(1 if upright else 0, False, db.DVector(x, y))
        self.shapes(key).insert(db.DText(string, transformation, size, 2))
        self.shapes("cover").insert(db.DBox(x - 0.5, y - 0.5, x + 0.5, y + 0.5))

    # Render, later styles on top
    def save(self, path, width, height):
        view = lay.LayoutView()
        view.set_config("drawing-workers", "1")
        index = view.create_layout(True)
        view.cellview(index).layout().assign(self.layout)
        view.cellview(index).set_cell_name("picture")
        order = [key for key in self.styles if key != "cover"] + ["cover"]
        for layer, colour, fill, line_width in (self.styles[key] for key in order):
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(layer).layer}/0@1"
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0 if fill else 1
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "2")
        view.set_config("text-lazy-rendering", "false")
        view.max_hier()
        view.zoom_box(db.DBox(0, 0, width, height))
        view.save_image(path, width, height)


# Map DEF coordinates onto pixels
class Panel:

    # Fit the source into a square at the target's top left
    def __init__(self, source, left, top, size):
        self.scale = min(size / source.width(), size / source.height())
        self.source = source
        self.target = db.DBox(left, top - source.height() * self.scale, left + source.width() * self.scale, top)

    # Map a point
    def point(self, x, y):
        return db.DPoint(self.target.left + (x - self.source.left) * self.scale,
                         self.target.bottom + (y - self.source.bottom) * self.scale)

    # Map a box
    def box(self, box):
        return db.DBox(self.point(box.left, box.bottom), self.point(box.right, box.top))


# Fit a macro's name inside its box, across or upright, a hierarchy level a line if needed
def fit_label(name, box):
    options = [[name], [part for part in re.split(r"(?<=[./])", name) if part]]
    for size in range(MACRO_LABEL_SIZE, SMALLEST_LABEL - 1, -1):
        for lines in options:
            longest = max(text_width(line, size) for line in lines)
            height = len(lines) * size * LINE_SPACING
            for upright in (False, True):
                across, along = (box.height(), box.width()) if upright else (box.width(), box.height())
                if longest + 6 <= across and height + 6 <= along:
                    return lines, size, upright
    return None


# Write a macro's name at its centre; upright lines read bottom up, so the first line is leftmost
def draw_macro_label(picture, name, box):
    fitted = fit_label(name, box)
    if fitted is None:
        progress(f"warning: the name {name} does not fit its macro, written across it")
        fitted = ([name], SMALLEST_LABEL, False)
    lines, size, upright = fitted
    step = size * LINE_SPACING
    longest = max(text_width(line, size) for line in lines)
    block = len(lines) * step
    for index, line in enumerate(lines):
        if upright:
            x = box.center().x - block / 2 + index * step + size * 1.05
            y = box.center().y - longest / 2
        else:
            x = box.center().x - longest / 2
            y = box.center().y + block / 2 - index * step - size * 1.05
        picture.text("macro text", line, x, y, size, upright)
    if upright:
        return db.DBox(box.center(), box.center()).enlarged(block / 2 + 2, longest / 2 + 2)
    return db.DBox(box.center(), box.center()).enlarged(longest / 2 + 2, block / 2 + 2)


# Place each unit's name on the first free spot around its gates' centre, with a leader if it lies apart
def draw_unit_labels(picture, groups, bounds, taken):
    for unit, points in groups:
        centre = db.DPoint(sum(point.x for point in points) / len(points), sum(point.y for point in points) / len(points))
        width = text_width(unit, LABEL_SIZE)
        choice = None
        for ring in range(0, 60):
            radius = ring * LABEL_SIZE * 0.8
            for step in range(16 if ring else 1):
                angle = math.pi * 2 * step / 16
                x = centre.x + radius * math.cos(angle) - width / 2
                y = centre.y + radius * math.sin(angle) - LABEL_SIZE / 2
                box = db.DBox(x - 3, y - 3, x + width + 3, y + LABEL_SIZE + 3)
                if bounds.contains(box.p1) and bounds.contains(box.p2) and \
                        not any(box.overlaps(other) for other in taken):
                    choice = (x, y, box)
                    break
            if choice:
                break
        x, y, box = choice or (centre.x - width / 2, centre.y, db.DBox(centre, centre))
        taken.append(box)
        picture.shapes("label back").insert(box)
        picture.text("label", unit, x, y, LABEL_SIZE)
        nearest = min(points, key=lambda point: box.center().distance(point))
        if not box.enlarged(LABEL_SIZE, LABEL_SIZE).contains(nearest):
            end = db.DPoint(min(max(nearest.x, box.left), box.right), min(max(nearest.y, box.bottom), box.top))
            picture.shapes("leader").insert(db.DEdge(nearest, end))


def main():
    sys.stdout.reconfigure(line_buffering=True)
    if len(sys.argv) < 4:
        raise PictureError(USAGE)
    def_path, out, title = sys.argv[1:4]

    # Read the inputs
    sizes = read_lefs(sys.argv[4:])
    progress(f"read {len(sys.argv) - 4} LEFs: {', '.join(sorted(sizes))}")
    units, design, die, rows, components, nets = read_def(def_path)

    # Sort the components
    unknown = sorted({master for master, *_ in components.values()
                      if master not in sizes and not STANDARD_CELL.match(master)})
    if unknown:
        raise PictureError(f"no LEF given for {', '.join(unknown)}")
    macros = sorted((name for name, (master, *_) in components.items() if master in sizes), key=natural)
    cells = [name for name, (master, *_) in components.items()
             if master not in sizes and not PHYSICAL_CELL.match(master)]
    gates = sorted((name for name, (master, *_) in components.items() if GATE_CELL.match(master)), key=natural)
    progress(f"{len(cells)} logic cells, {len(macros)} macros, {len(gates)} clock gates")
    if not gates:
        raise PictureError(f"{def_path}: no clock gate (ICG*_ASAP7_75t_*) in design {design}")

    # Count the flops behind each gate
    net_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
    flops = {}
    macro_pins = set()
    for gate in gates:
        flops[gate], pins = trace_gate(gate, nets, net_of, components, sizes)
        macro_pins |= pins
    empty = [gate for gate in gates if not flops[gate]]
    total = sum(len(found) for found in flops.values())
    progress(f"traced {len(gates)} gates through buffers and inverters: {total} flops behind them")
    for gate in empty:
        progress(f"warning: no flop behind {gate}")
    for pin in sorted(macro_pins, key=natural):
        progress(f"warning: a gate drives the macro pin {pin}, whose flops are not counted")

    # Count by unit
    by_unit = {}
    for gate in gates:
        counts = by_unit.setdefault(unit_of(gate), [0, 0])
        counts[0] += 1
        counts[1] += len(flops[gate])
    unit_order = sorted(by_unit, key=lambda unit: (unit is None, natural(unit)))
    for unit in unit_order:
        progress(f"  {unit or 'top level'}: {by_unit[unit][0]} gates, {by_unit[unit][1]} flops")

    # Outline a rectangular die less a notch where neither rows nor macros reach
    macro_boxes = {name: macro_box(*components[name][1:], sizes[components[name][0]], units) for name in macros}
    outline = die
    die = die.bbox()
    notch = None
    if outline.is_box():
        notch = find_notch(die, rows + list(macro_boxes.values()))
    if notch is not None:
        outline = list((db.Region(die.to_itype(1)) - db.Region(notch.to_itype(1))).each_merged())[0].to_dtype(1)
        progress(f"notch read from the rows and macros: ({notch.left / units:.3f}, {notch.bottom / units:.3f}) "
                 f"to ({notch.right / units:.3f}, {notch.top / units:.3f}) um")
    elif outline.is_box():
        progress("no notch: rows and macros reach every corner")
    else:
        progress(f"die outline of {outline.num_points_hull()} corners read from DIEAREA")

    # Lay out the picture
    masters = sorted({components[name][0] for name in macros}, key=natural)
    legend_rows = len(unit_order) + len(masters) * 2 + 10
    panel_height = PANEL * die.height() / max(die.width(), die.height())
    height = round(max(panel_height, legend_rows * LEGEND_ROW) + TITLE_HEIGHT + MARGIN)
    panel = Panel(die, MARGIN, height - TITLE_HEIGHT, PANEL)
    legend_left = MARGIN * 3 + PANEL
    picture = Picture()

    # Make styles bottom up
    for index, colour in enumerate(SHADES):
        picture.style(f"shade{index}", colour)
    for index, master in enumerate(masters):
        picture.style(f"macro {master}", MACRO_COLOURS[index % len(MACRO_COLOURS)])
    picture.style("macro edge", BLACK, fill=False)
    picture.style("die", BLACK, fill=False, width=2)
    picture.style("macro text", BLACK)
    picture.style("gate edge", WHITE, fill=False)
    picture.style("gate", GATE_COLOUR)
    picture.style("leader", LABEL_COLOUR, fill=False)
    picture.style("label back", WHITE)
    picture.style("label", LABEL_COLOUR)
    picture.style("text", BLACK)

    # Shade the cells by count
    bin_size = SHADE_BIN / panel.scale
    counts = {}
    for name in cells:
        _, x, y, _ = components[name]
        key = (math.floor((x - die.left) / bin_size), math.floor((y - die.bottom) / bin_size))
        counts[key] = counts.get(key, 0) + 1
    full = sorted(counts.values())[int(len(counts) * 0.95)] if counts else 1
    for (column, row), count in counts.items():
        shade = min(len(SHADES) - 1, int(len(SHADES) * count / (full + 1)))
        corner = db.DPoint(die.left + column * bin_size, die.bottom + row * bin_size)
        box = panel.box(db.DBox(corner, corner + db.DVector(bin_size, bin_size))) & panel.target
        if not box.empty():
            picture.shapes(f"shade{shade}").insert(box)

    # Draw the macros and their names
    taken = []
    for master in masters:
        names = [name for name in macros if components[name][0] == master]
        short, _ = short_names(names)
        for name in names:
            box = panel.box(macro_boxes[name])
            picture.shapes(f"macro {master}").insert(box)
            picture.shapes("macro edge").insert(box)
            taken.append(draw_macro_label(picture, short[name], box))

    # Draw the die outline
    points = [panel.point(point.x, point.y) for point in outline.each_point_hull()]
    for start, end in zip(points, points[1:] + points[:1]):
        picture.shapes("die").insert(db.DEdge(start, end))

    # Mark the gates
    for gate in gates:
        _, x, y, _ = components[gate]
        centre = panel.point(x, y)
        mark = db.DBox(centre, centre).enlarged(GATE_MARK / 2, GATE_MARK / 2)
        picture.shapes("gate").insert(mark)
        picture.shapes("gate edge").insert(mark)
        taken.append(mark)

    # Name each unit beside its gates
    groups = []
    for unit in unit_order:
        if unit is None:
            continue
        groups.append((unit, [panel.point(*components[gate][1:3]) for gate in gates if unit_of(gate) == unit]))
    draw_unit_labels(picture, groups, panel.target.enlarged(-2, -2), taken)

    # Write the title twice, for weight
    heading = f"{title}: {len(gates)} clock gates, {total} flops behind them"
    for offset in (0, 0.8):
        picture.text("text", heading, MARGIN + offset, height - TITLE_HEIGHT + 14, TITLE_SIZE)

    # Write the legend
    x = legend_left
    y = height - TITLE_HEIGHT - LEGEND_ROW / 2
    swatch = 30

    def legend_row(string, column=0):
        picture.text("text", string, x + swatch + 10 + column, y - TEXT_SIZE / 2, TEXT_SIZE)

    picture.shapes("gate").insert(db.DBox(x + swatch / 2, y, x + swatch / 2, y).enlarged(GATE_MARK / 2, GATE_MARK / 2))
    legend_row(f"clock gate ({len(gates)})")
    y -= LEGEND_ROW * 1.5
    columns = (0, 190, 270)
    for column, string in zip(columns, ("unit", "gates", "flops")):
        legend_row(string, column)
    y -= LEGEND_ROW
    for unit in unit_order + ["total"]:
        counts = (len(gates), total) if unit == "total" else by_unit[unit]
        for column, string in zip(columns, (unit or "top level", *counts)):
            legend_row(str(string), column)
        y -= LEGEND_ROW
    y -= LEGEND_ROW / 2
    for master in masters:
        names = [name for name in macros if components[name][0] == master]
        _, pattern = short_names(names)
        picture.shapes(f"macro {master}").insert(db.DBox(x, y - 7, x + swatch, y + 7))
        picture.shapes("macro edge").insert(db.DBox(x, y - 7, x + swatch, y + 7))
        legend_row(f"{master} ({len(names)})")
        y -= LEGEND_ROW
        if pattern:
            legend_row(f"as {pattern}", 12)
            y -= LEGEND_ROW
    picture.shapes(f"shade{len(SHADES) - 1}").insert(db.DBox(x, y - 7, x + swatch, y + 7))
    legend_row("standard cells, shaded by count")
    y -= LEGEND_ROW
    picture.shapes("die").insert(db.DEdge(x, y, x + swatch, y))
    legend_row("die, less the empty corner (notch)" if notch is not None else "die")

    # Render the picture
    try:
        picture.save(out, WIDTH, height)
    except RuntimeError as error:
        raise PictureError(f"cannot write {out}: {str(error).split(' in ')[0]}")
    progress(f"wrote {out}: {WIDTH} x {height} px")


if __name__ == "__main__":
    try:
        main()
    except PictureError as error:
        print(f"picture: error: {error}", file=sys.stderr)
        sys.exit(1)
