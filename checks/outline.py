#!/usr/bin/env python3
"""Top outline check of the merged GDS and the abstract."""

import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL: {message}")
    return 1


def read_lef(path, macro):
    """Return the SIZE, ORIGIN and every RECT or POLYGON of one macro, with its owner and layer."""
    with open(path) as handle:
        text = re.sub(r"#.*", "", handle.read())
    tokens = text.replace(";", " ; ").split()
    try:
        position = tokens.index(macro, tokens.index("MACRO"))
    except ValueError:
        raise ValueError(f"no MACRO {macro} in {path}")

    def statement(at):
        end = tokens.index(";", at)
        return tokens[at:end], end + 1

    size = origin = None
    shapes = []
    pin = owner = layer = None
    at = position + 1
    while at < len(tokens):
        keyword = tokens[at]
        if keyword == "END":
            if owner:
                owner = layer = None
                at += 1
            elif pin:
                if tokens[at + 1] != pin:
                    raise ValueError(f"END {tokens[at + 1]} inside PIN {pin} in {path}")
                pin = None
                at += 2
            elif tokens[at + 1] == macro:
                break
            else:
                raise ValueError(f"unexpected END {tokens[at + 1]} in {path}")
        elif keyword == "PIN" and not owner:
            pin = tokens[at + 1]
            at += 2
        elif keyword == "PORT" and pin and not owner:
            owner = f"pin {pin}"
            at += 1
        elif keyword == "OBS" and not pin and not owner:
            owner = "obstruction"
            at += 1
        else:
            words, at = statement(at)
            numbers = [word for word in words[1:] if word != "MASK"]
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif keyword == "LAYER" and owner:
                layer = words[1]
            elif keyword in ("RECT", "POLYGON") and owner and layer:
                if words[1] == "MASK":
                    numbers = words[3:]
                values = [float(word) for word in numbers]
                if keyword == "RECT" and len(values) == 4:
                    shapes.append((owner, layer, db.DPolygon(db.DBox(*values))))
                elif keyword == "POLYGON" and len(values) >= 6 and not len(values) % 2:
                    points = [db.DPoint(values[i], values[i + 1]) for i in range(0, len(values), 2)]
                    shapes.append((owner, layer, db.DPolygon(points)))
                else:
                    raise ValueError(f"unreadable {keyword} in {path}: {' '.join(words)}")
            elif keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "DIRECTION", "USE", "SHAPE",
                             "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
                             "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL",
                             "PROPERTY") and not owner:
                continue
            else:
                raise ValueError(f"unparsed LEF statement in {path}: {' '.join(words)[:80]}")
    else:
        raise ValueError(f"no END {macro} in {path}")
    if size is None:
        raise ValueError(f"no SIZE for {macro} in {path}")
    return size, origin or (0.0, 0.0), shapes


def zones(width, height, notch_x, notch_y, margin):
    """Return the named areas outside the L, in microns."""
    return {
        "below the die": db.DBox(-margin, -margin, width + margin, 0),
        "above the die": db.DBox(-margin, height, width + margin, height + margin),
        "left of the die": db.DBox(-margin, -margin, 0, height + margin),
        "right of the die": db.DBox(width, -margin, width + margin, height + margin),
        "in the notch": db.DBox(notch_x, notch_y, width, height),
    }


def reach(zone, box, width, height, notch_x, notch_y):
    """Return how far a box reaches into one zone, in microns."""
    if zone == "below the die":
        return -box.bottom
    if zone == "above the die":
        return box.top - height
    if zone == "left of the die":
        return -box.left
    if zone == "right of the die":
        return box.right - width
    return min(box.top - notch_y, box.right - notch_x)


def report(source, found, total):
    """Print the pieces found outside the L, grouped by layer and zone."""
    for (layer, zone), reaches in sorted(found.items()):
        print(f"  {source} {layer}: {len(reaches)} shapes {zone}, up to {max(reaches):.3f} um")
    print(f"outline {source}: {total} shapes outside the L")


def check_gds(path, top_name, width, height, notch_x, notch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"no cell {top_name} in {path}")
    dbu = layout.dbu
    bbox = top.dbbox()
    print(f"gds {path}: top cell {top_name}, {len(layout.layer_indexes())} layers, "
          f"bounding box ({bbox.left:.3f}, {bbox.bottom:.3f}) to ({bbox.right:.3f}, {bbox.top:.3f}) um")

    # Search only the areas outside the L, since the merged layout is too large to flatten
    margin = max(bbox.width(), bbox.height()) + 10.0
    found = {}
    total = 0
    for name, zone in zones(width, height, notch_x, notch_y, margin).items():
        zone_region = db.Region(zone.to_itype(dbu))
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            label = f"{info.layer}/{info.datatype}"
            shapes = db.Region(db.RecursiveShapeIterator(layout, top, index, zone.to_itype(dbu), True))
            pieces = (shapes & zone_region).merged()
            texts = db.Texts(db.RecursiveShapeIterator(layout, top, index, zone.to_itype(dbu), True))
            box = zone.to_itype(dbu)
            inside_texts = [text for text in texts.each()
                            if box.left < text.position().x < box.right and box.bottom < text.position().y < box.top]
            for piece in pieces.each():
                box = piece.bbox().to_dtype(dbu)
                found.setdefault((label, name), []).append(reach(name, box, width, height, notch_x, notch_y))
                total += 1
            for text in inside_texts:
                found.setdefault((f"{label} text", name), []).append(0.0)
                total += 1
    report("gds", found, total)
    return total


def check_lef(path, macro, width, height, notch_x, notch_y):
    size, origin, shapes = read_lef(path, macro)
    print(f"abstract {path}: {macro} {size[0]:.3f} x {size[1]:.3f} um, origin ({origin[0]:.3f}, {origin[1]:.3f}), "
          f"{len(shapes)} shapes")
    errors = 0
    if abs(size[0] - width) > 5e-4 or abs(size[1] - height) > 5e-4:
        print(f"FAIL: abstract size {size[0]:.3f} x {size[1]:.3f} um differs from the die {width:.3f} x {height:.3f} um")
        errors += 1
    if origin != (0.0, 0.0):
        print(f"FAIL: abstract origin ({origin[0]:.3f}, {origin[1]:.3f}) is not at the die's corner")
        errors += 1

    # Hold every pin and obstruction shape to the L
    dbu = 0.001
    margin = max(width, height) + 10.0
    found = {}
    total = 0
    areas = zones(width, height, notch_x, notch_y, margin)
    for owner, layer, shape in shapes:
        polygon = db.Region(shape.to_itype(dbu))
        for name, zone in areas.items():
            for piece in (polygon & db.Region(zone.to_itype(dbu))).each():
                found.setdefault((f"{layer} {owner.split()[0]}", name), []).append(
                    reach(name, piece.bbox().to_dtype(dbu), width, height, notch_x, notch_y))
                total += 1
    report("abstract", found, total)
    return total + errors


def main():
    if len(sys.argv) != 8:
        print("usage: outline.py GDS LEF TOP WIDTH HEIGHT NOTCH_X NOTCH_Y")
        return 1
    gds, lef, top = sys.argv[1:4]
    width, height, notch_x, notch_y = (float(value) for value in sys.argv[4:8])
    print(f"outline {top}: die {width:.3f} x {height:.3f} um less the notch from ({notch_x:.3f}, {notch_y:.3f}) um")

    try:
        misses = check_gds(gds, top, width, height, notch_x, notch_y)
        misses += check_lef(lef, top, width, height, notch_x, notch_y)
    except (OSError, RuntimeError, ValueError) as error:
        return fail(str(error))

    if misses:
        return fail(f"{misses} shapes of {top} lie outside its L outline")
    print(f"outline {top}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
