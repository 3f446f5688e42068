#!/usr/bin/env python3
"""Top GDS outline."""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 7:
        print("usage: gds_outline.py IN_GDS OUT_GDS TOP LAYER/DATATYPE NOTCH_X NOTCH_Y")
        return 1
    source, target, top_name, layer_spec = sys.argv[1:5]
    notch_x, notch_y = (float(value) for value in sys.argv[5:7])
    layer, datatype = (int(value) for value in layer_spec.split("/"))

    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        print(f"no cell {top_name} in {source}")
        return 1

    # Find the die's outline, which the GDS writer draws as a rectangle
    index = layout.find_layer(layer, datatype)
    outlines = list(top.shapes(index).each()) if index is not None else []
    if len(outlines) != 1 or not outlines[0].is_box():
        print(f"expected one outline rectangle on {layer_spec} in {top_name}, found {len(outlines)} shapes")
        return 1
    die = outlines[0].dbox
    if not (die.left < notch_x < die.right and die.bottom < notch_y < die.top):
        print(f"notch corner ({notch_x:.3f}, {notch_y:.3f}) lies outside the die {die}")
        return 1

    # Replace it with the L, the die less the notch at its upper right
    points = [(die.left, die.bottom), (die.right, die.bottom), (die.right, notch_y), (notch_x, notch_y),
              (notch_x, die.top), (die.left, die.top)]
    top.shapes(index).erase(outlines[0])
    top.shapes(index).insert(db.DPolygon([db.DPoint(x, y) for x, y in points]))
    layout.write(target)
    print(f"outline of {top_name} on {layer_spec}: L from ({die.left:.3f}, {die.bottom:.3f}) to "
          f"({die.right:.3f}, {die.top:.3f}) less the notch from ({notch_x:.3f}, {notch_y:.3f}), written to {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
