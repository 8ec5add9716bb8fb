#!/usr/bin/env python3
"""Writes copies of a filled GDS with one fault each, and beside each the text its check must print."""
import argparse
import sys
from pathlib import Path

import klayout.db as db


def add_box(layout, top, layer, datatype, box):
    top.shapes(layout.layer(layer, datatype)).insert(box.to_itype(layout.dbu))


def top_metal2(layout, top, die, macro):
    box = db.DBox(100.0, 100.0, 110.0, 110.0)
    add_box(layout, top, 134, 0, box)
    return "134/0: 1 shapes"


def notch(layout, top, die, macro):
    x = round((die[0] + die[2]) * 0.75)
    y = round((die[1] + die[3]) * 0.75)
    box = db.DBox(x, y, x + 10.0, y + 10.0)
    add_box(layout, top, 126, 22, box)
    return f"126/22: 1 shapes ({box})"


def macro_fill(layout, top, die, macro):
    footprint = next(instance.dbbox() for instance in top.each_inst() if instance.cell.name == macro)
    x, y = round(footprint.center().x), round(footprint.center().y)
    box = db.DBox(x, y, x + 5.0, y + 5.0)
    add_box(layout, top, 50, 22, box)
    return f"50/22: 1 pieces ({box})"


def edge_fill(layout, top, die, macro):
    y = round((die[1] + die[3]) * 0.25)
    box = db.DBox(die[0] + 1.0, y, die[0] + 3.0, y + 5.0)
    add_box(layout, top, 30, 22, box)
    return f"30/22: 1 pieces ({box})"


def boundary(layout, top, die, macro):
    shapes = top.shapes(layout.layer(189, 0))
    shapes.clear()
    shapes.insert(db.DBox(*die).to_itype(layout.dbu))
    return "189/0 differs from the L by"


def windows(layout, top, die, macro):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == (67, 22):
            layout.clear_layer(index)
    return "Metal5 "


CASES = {case.__name__: case for case in (top_metal2, notch, macro_fill, edge_fill, boundary, windows)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--die", required=True, nargs=4, type=float)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("cases", nargs="+", choices=sorted(CASES))
    args = parser.parse_args()

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    for name in args.cases:
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.top_cell()
        expected = CASES[name](layout, top, args.die, args.macro)
        layout.write(str(output / f"{name}.gds"))
        (output / f"{name}.expect").write_text(expected + "\n")
        print(f"{name}: {expected}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
