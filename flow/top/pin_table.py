#!/usr/bin/env python3
# Top pin and supply tables

import argparse
import collections
import hashlib
import pathlib
import re
import sys
import tomllib

LANE_PORT = re.compile(r"^(?:lane(\d)_(?:data\[\d+\]|valid|sop)|rx_clk(\d)|rx_rst(\d)_n)$")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
TOLERANCE = 0.001

SIDES = {
    "left": "left edge, from the top down",
    "bottom": "bottom edge, from the left",
    "notch_side": "notch, vertical edge, from the notch's inner corner upwards",
    "notch_floor": "notch, floor, from the notch's inner corner rightwards",
    "right": "right edge, from the bottom up",
    "top": "top edge, from the left",
}


def fail(message):
    print(f"pin_table: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def parse_def(path, notch_corner):
    intrusions = []
    notch = None
    units = None
    die = None
    blockages = []
    pins = []
    stripes = []
    section = None
    pin = None
    net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    die = [tuple(int(value) for value in point) for point in POINT.findall(text)]
                elif text.startswith("PINS "):
                    section = "pins"
                elif text.startswith("BLOCKAGES "):
                    section = "blockages"
                elif text.startswith("SPECIALNETS "):
                    section = "specialnets"
                elif text.startswith("NETS "):
                    section = "nets"
                if section in ("specialnets", "nets") and notch is None:
                    notch = outline(units, die, notch_corner)
                continue
            if text.startswith("END "):
                if section == "pins" and pin:
                    pins.append(pin)
                section = None
                continue

            # Read each pin with its shape and placement
            if section == "pins":
                if text.startswith("- "):
                    if pin:
                        pins.append(pin)
                    words = text.split()
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                    for key in ("DIRECTION", "USE"):
                        if key in words:
                            pin[key.lower()] = words[words.index(key) + 1]
                elif text.startswith("+ LAYER"):
                    points = POINT.findall(text)
                    if len(points) != 2:
                        fail(f"pin {pin['name']}: unread shape '{text}'")
                    (x1, y1), (x2, y2) = [tuple(int(value) for value in point) for point in points]
                    pin["shapes"].append((text.split()[2], x1, y1, x2, y2))
                elif text.startswith(("+ FIXED", "+ PLACED", "+ COVER")):
                    points = POINT.findall(text)
                    orient = text.rstrip(" ;").split()[-1]
                    if len(points) != 1 or orient != "N":
                        fail(f"pin {pin['name']}: unread placement '{text}'")
                    x, y = (int(value) for value in points[0])
                    if pin["shapes"]:
                        pin["ports"] = pin.get("ports", []) + [(x, y, pin["shapes"])]
                        pin["shapes"] = []
                elif text.startswith(("+ PORT", "+ NET", "+ SPECIAL", "+ DIRECTION", "+ USE")):
                    continue
                elif text:
                    fail(f"pin {pin['name'] if pin else '?'}: unread line '{text}'")

            # Collect the placement blockages
            elif section == "blockages":
                if "PLACEMENT" in text and "RECT" in text:
                    points = [tuple(int(value) for value in point) for point in POINT.findall(text)]
                    blockages.append(points)

            # Measure the wires and vias that reach into the notch
            if section in ("specialnets", "nets"):
                if text.startswith("- "):
                    net = text.split()[1]
                    continue
                routed = re.match(r"^(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW) (\w+)\s+(\d*)", text)
                if routed and POINT.search(text):
                    points = []
                    for point_x, point_y in POINT.findall(text):
                        points.append((points[-1][0] if point_x == "*" else int(point_x),
                                       points[-1][1] if point_y == "*" else int(point_y)))
                    half = int(routed.group(2)) // 2 if section == "specialnets" and routed.group(2) else 0
                    if len(points) == 2 and half:
                        (x1, y1), (x2, y2) = points
                        across = (half, 0) if x1 == x2 else (0, half)
                        right, top = max(x1, x2) + across[0], max(y1, y2) + across[1]
                    else:
                        right, top = max(point[0] for point in points), max(point[1] for point in points)
                    depth = min(right - notch["notch_x"] * units, top - notch["notch_y"] * units)
                    if depth > 0:
                        intrusions.append((net, routed.group(1), depth / units))

            # Collect the supply stripes and rails
            if section == "specialnets":
                match = re.match(r"^(?:\+ ROUTED|NEW) (\w+) (\d+) \+ SHAPE (STRIPE|FOLLOWPIN)\s+(.*)$", text)
                if not match or int(match.group(2)) == 0:
                    continue
                points = POINT.findall(match.group(4))
                if len(points) != 2:
                    continue
                (x1, y1), (x2, y2) = points
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                stripes.append((net, match.group(1), int(match.group(2)), int(x1), int(y1), int(x2), int(y2)))

    if units is None or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    if not pins:
        fail(f"{path} has no PINS section")
    if notch is None:
        fail(f"{path} has no SPECIALNETS or NETS section")
    return units, die, blockages, pins, stripes, intrusions


def outline(units, die, notch_corner):
    if len(die) != 2:
        fail(f"the die area has {len(die)} points; only a rectangle is read")
    (left, bottom), (right, top) = die
    notch_x, notch_y = (round(value * units) for value in notch_corner)
    if not (left < notch_x < right and bottom < notch_y < top):
        fail(f"the notch corner {notch_corner} lies outside the die")
    return {name: value / units for name, value in
            (("right", right), ("top", top), ("notch_x", notch_x), ("notch_y", notch_y))}


def locate(pin, units, box):
    ports = pin.get("ports", [])
    if len(ports) != 1 or len(ports[0][2]) != 1:
        fail(f"pin {pin['name']} has {sum(len(port[2]) for port in ports)} shapes, not one")
    if not pin["direction"]:
        fail(f"pin {pin['name']} has no direction")
    x, y, [(layer, x1, y1, x2, y2)] = ports[0]
    left, bottom = (x + x1) / units, (y + y1) / units
    right, top = (x + x2) / units, (y + y2) / units
    centre = ((left + right) / 2, (bottom + top) / 2)

    def near(value, target):
        return abs(value - target) <= TOLERANCE

    if near(left, 0.0):
        side = "left"
    elif near(bottom, 0.0):
        side = "bottom"
    elif near(right, box["notch_x"]) and centre[1] > box["notch_y"]:
        side = "notch_side"
    elif near(top, box["notch_y"]) and centre[0] > box["notch_x"]:
        side = "notch_floor"
    elif near(right, box["right"]) and centre[1] < box["notch_y"]:
        side = "right"
    elif near(top, box["top"]) and centre[0] < box["notch_x"]:
        side = "top"
    else:
        fail(f"pin {pin['name']} at ({centre[0]:.3f}, {centre[1]:.3f}) lies on no edge of the L")
    return {"name": pin["name"], "direction": pin["direction"].lower(), "layer": layer, "side": side,
            "x": centre[0], "y": centre[1], "width": right - left, "height": top - bottom}


def along(pin):
    return {"left": -pin["y"], "bottom": pin["x"], "notch_side": pin["y"], "notch_floor": pin["x"],
            "right": pin["y"], "top": pin["x"]}[pin["side"]]


def list_table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    lines.append("")
    return lines


def banner(source, digest, extra=""):
    return [f".. Generated by flow/top/pin_table.py from {source}{extra}.",
            f".. Layout SHA-256 {digest}. Do not edit: run make integration-doc.", ""]


def shape_note(pins):
    sizes = collections.Counter((pin["layer"], round(pin["width"], 3), round(pin["height"], 3)) for pin in pins)
    if len(sizes) == 1:
        (layer, width, height), = sizes
        return f"each a {width:.3f} x {height:.3f} um shape on {layer}"
    return "shapes of " + ", ".join(f"{width:.3f} x {height:.3f} um on {layer} ({count} pins)"
                                    for (layer, width, height), count in sorted(sizes.items()))


def pin_page(signal, source, digest, box):
    lines = banner(source, digest)
    lines.append(f"The final layout has {len(signal)} signal pins. Coordinates are the centre of each pin "
                 "shape in microns, from the lower left corner of the L.")
    lines.append("")
    for side, caption in SIDES.items():
        pins = sorted((pin for pin in signal if pin["side"] == side), key=along)
        if not pins:
            continue
        lines.append(f"On the {caption}, {len(pins)} pins, {shape_note(pins)}.")
        lines.append("")
        rows = [[f"``{pin['name']}``", pin["direction"], pin["layer"], f"{pin['x']:.3f}", f"{pin['y']:.3f}"]
                for pin in pins]
        lines += list_table(SIDES[side][0].upper() + SIDES[side][1:],
                            ["Pin", "Direction", "Layer", "x (um)", "y (um)"], rows, [40, 15, 15, 15, 15])
    return lines


def lane_page(signal, source, digest, box, intrusions):
    lines = banner(source, digest)
    lines.append("Gap is the distance from the previous pin along the edge.")
    lines.append("")
    summary = []
    for side in ("notch_side", "notch_floor"):
        pins = sorted((pin for pin in signal if pin["side"] == side), key=along)
        if not pins:
            fail(f"no pin on the {SIDES[side]}")
        rows = []
        lanes = []
        previous = None
        for index, pin in enumerate(pins, 1):
            match = LANE_PORT.match(pin["name"])
            if not match:
                fail(f"{pin['name']} on the {SIDES[side]} is not a lane pin")
            lane = int(next(group for group in match.groups() if group is not None))
            if not lanes or lanes[-1] != lane:
                if lane in lanes:
                    fail(f"the pins of lane {lane} are split on the {SIDES[side]}")
                lanes.append(lane)
            gap = "" if previous is None else f"{along(pin) - along(previous):.3f}"
            rows.append([str(index), f"``{pin['name']}``", str(lane), pin["layer"], f"{pin['x']:.3f}",
                         f"{pin['y']:.3f}", gap])
            previous = pin
        summary.append((side, lanes, pins))
        caption = SIDES[side][0].upper() + SIDES[side][1:]
        lines += list_table(caption, ["Order", "Pin", "Lane", "Layer", "x (um)", "y (um)", "Gap (um)"], rows,
                            [8, 26, 8, 10, 16, 16, 16])

    # State the lane order that the tables show
    walks = {"notch_side": "Up the vertical edge from the notch's inner corner",
             "notch_floor": "Along the floor from the notch's inner corner to the right"}
    sentences = []
    for side, lanes, pins in summary:
        later = ", then ".join(f"lane {lane}" for lane in lanes[1:])
        sentences.append(f"{walks[side]}, the pins of lane {lanes[0]} come first"
                         + (f", then those of {later}." if later else "."))
    lines[3:3] = [" ".join(sentences), ""]

    # List the layout's shapes that reach past the notch's edges
    if not intrusions:
        lines += ["No wire or via of the layout reaches into the notch.", ""]
        return lines
    reach = collections.defaultdict(list)
    for net, layer, depth in intrusions:
        reach[(net, layer)].append(depth)
    lines.append(f"{len(intrusions)} wires or vias of the layout reach past the notch's edges. Depth is how far "
                 "the deepest of them lies inside the notch.")
    lines.append("")
    rows = [[f"``{net}``", layer, str(len(depths)), f"{max(depths):.3f}"]
            for (net, layer), depths in sorted(reach.items())]
    lines += list_table("Shapes of the layout inside the notch", ["Net", "Layer", "Shapes", "Depth (um)"], rows)
    return lines


def stripe_rows(stripes, units):
    rows = []
    layers = sorted({stripe[1] for stripe in stripes}, key=lambda name: int(name[1:]))
    for layer in layers:
        cells = []
        for net in ("VDD", "VSS"):
            mine = [stripe for stripe in stripes if stripe[0] == net and stripe[1] == layer]
            vertical = [stripe for stripe in mine if stripe[3] == stripe[5]]
            direction = "vertical" if len(vertical) > len(mine) / 2 else "horizontal"
            centres = sorted({(stripe[3] if direction == "vertical" else stripe[4]) / units for stripe in mine})
            steps = collections.Counter(round(b - a, 3) for a, b in zip(centres, centres[1:]))
            pitch = f"{steps.most_common(1)[0][0]:.3f}" if steps else ""
            width = max(stripe[2] for stripe in mine) / units if mine else 0.0
            cells += [str(len(centres)), pitch]
        rows.append([layer, direction, f"{width:.3f}"] + cells)
    return rows


def bumps_of(points, pad):
    bumps = []
    for layer, x, y in sorted(points, key=lambda point: (point[1], point[2])):
        for bump in bumps:
            if bump["layer"] == layer and bump["left"] - pad <= x <= bump["right"] + pad \
                    and bump["bottom"] - pad <= y <= bump["top"] + pad:
                break
        else:
            bump = {"layer": layer, "left": x, "right": x, "bottom": y, "top": y, "points": 0}
            bumps.append(bump)
        bump["left"], bump["right"] = min(bump["left"], x), max(bump["right"], x)
        bump["bottom"], bump["top"] = min(bump["bottom"], y), max(bump["top"], y)
        bump["points"] += 1
    for bump in bumps:
        if bump["right"] - bump["left"] > pad or bump["top"] - bump["bottom"] > pad:
            fail(f"the points of one bump at x {bump['left']:.1f} span more than a {pad} um pad")
    return bumps


def supply_page(pins, stripes, units, source, digest, power_path, pad):
    lines = banner(source, digest, f" and the [power] sources of {power_path}")

    # Count the supply pins' shapes by layer
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        shapes = collections.Counter(shape[0] for port in pin.get("ports", []) for shape in port[2])
        rows.append([f"``{pin['name']}``", pin["use"].lower(),
                     ", ".join(f"{layer} ({count})" for layer, count in
                               sorted(shapes.items(), key=lambda item: int(item[0][1:])))])
    if len(rows) != 2:
        fail(f"expected the supply pins VDD and VSS, found {len(rows)}")
    lines += list_table("Supply pins and their port shapes by layer", ["Pin", "Use", "Shapes"], rows, [15, 15, 70])

    # Summarize the grid's layers
    wanted = [stripe for stripe in stripes if stripe[0] in ("VDD", "VSS")]
    if not wanted:
        fail("the DEF has no VDD or VSS stripes")
    lines += list_table("Supply stripes and rails in the layout, per net",
                        ["Layer", "Direction", "Width (um)", "VDD lines", "VDD pitch (um)", "VSS lines",
                         "VSS pitch (um)"], stripe_rows(wanted, units))
    lines.append("A line is counted once however many pieces the macros cut it into.")
    lines.append("")

    # Group the drop analysis's feed points into bumps
    with open(power_path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    sources = power.get("sources", {})
    if set(sources) != {"VDD", "VSS"}:
        fail(f"{power_path} gives [power] sources for {sorted(sources)}, not VDD and VSS")
    rows = []
    counts = {}
    for net in ("VDD", "VSS"):
        bumps = bumps_of(sources[net], pad)
        counts[net] = len(bumps)
        rows_of_net = collections.defaultdict(list)
        for bump in bumps:
            centre = (round((bump["left"] + bump["right"]) / 2, 1), round((bump["bottom"] + bump["top"]) / 2, 1))
            rows_of_net[(centre[1], bump["layer"])].append((centre[0], bump["points"]))
        for (y, layer), members in sorted(rows_of_net.items()):
            points = sorted({count for _, count in members})
            rows.append([net, layer, f"{y:.1f}", " or ".join(str(count) for count in points), str(len(members)),
                         ", ".join(f"{x:.1f}" for x, _ in sorted(members))])
    lines.append(f"The drop analysis feeds the grid at {len(sources['VDD'])} VDD and {len(sources['VSS'])} "
                 f"VSS points. Points of one net that lie within a {pad:g} um pad of each other are taken as "
                 f"one bump, at the centre of its points, which gives {counts['VDD']} VDD and {counts['VSS']} "
                 "VSS bumps.")
    lines.append("")
    lines += list_table("Supply bumps of the drop analysis, by row",
                        ["Net", "Layer", "Centre y (um)", "Points a bump", "Bumps", "Centre x (um)"], rows,
                        [8, 8, 12, 10, 8, 54])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the top's pin, lane and supply tables from its DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the top")
    parser.add_argument("--power", required=True, help="sign-off configuration with the [power] sources")
    parser.add_argument("--notch", type=float, nargs=2, required=True, metavar=("X", "Y"),
                        help="notch corner in um, from the specification's outline")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size in um, to group the feed points")
    parser.add_argument("--out", required=True, help="folder for the generated pages")
    args = parser.parse_args()

    # Read the layout
    path = pathlib.Path(args.def_path)
    if not path.is_file():
        fail(f"no DEF at {path}")
    print(f"pin_table: reading {path}")
    digest = hashlib.sha256(path.read_bytes()).hexdigest()
    units, die, blockages, pins, stripes, intrusions = parse_def(path, args.notch)
    box = outline(units, die, args.notch)
    print(f"pin_table: die {box['right']:.3f} x {box['top']:.3f} um, notch from "
          f"({box['notch_x']:.3f}, {box['notch_y']:.3f}), {len(pins)} pins")
    print(f"pin_table: {len(intrusions)} wires or vias reach into the notch")

    # Place every signal pin on an edge
    signal = [locate(pin, units, box) for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    sides = collections.Counter(pin["side"] for pin in signal)
    print("pin_table: " + ", ".join(f"{count} on {side}" for side, count in sorted(sides.items())))

    # Write the pages
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    source = str(path)
    pages = {
        "integration_pins.rst": pin_page(signal, source, digest, box),
        "integration_lanes.rst": lane_page(signal, source, digest, box, intrusions),
        "integration_supply.rst": supply_page(pins, stripes, units, source, digest, args.power, args.pad),
    }
    for name, lines in pages.items():
        (out / name).write_text("\n".join(lines).rstrip() + "\n")
        print(f"pin_table: wrote {out / name}")


if __name__ == "__main__":
    main()
