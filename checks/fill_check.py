#!/usr/bin/env python3
"""Fill rules of the filled GDS: exit 0 when all hold, 1 when one fails, 2 when the check cannot run."""
import argparse
import sys
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    print("fill check: the klayout module is missing")
    sys.exit(2)

FILL_DATATYPE = 22
TOP_METAL2 = 134
BOUNDARY = (189, 0)
DIE_MARKER = (189, 4)
LAYER_NAMES = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4",
               67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
# the macros draw up to Metal4, and the block routes Metal5 over them, so Metal5 fill may cover them
MACRO_OPEN_LAYERS = {67}

# windowed coverage as the kit's density rules take it (AFil.g2 and g3, MFil.h and k), on the same
# windows, but over the part of each window inside the L; the kit's deck counts the notch as empty
WINDOW = 800.0
WINDOW_STEP = 400.0
WINDOW_RULES = [("Activ", 1, (0, 20, 22), 0.25, 0.65)] + [
    (f"Metal{number}", layer, (0, 22), 0.25, 0.75) for number, layer in enumerate((8, 10, 30, 50, 67), 1)]


class InputError(Exception):
    pass


def read_layout(path):
    if not Path(path).is_file():
        raise InputError(f"missing GDS {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}") from error
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path}: expected one top cell, found {len(tops)}")
    return layout, tops[0]


def geometry(layout, die_numbers, edge):
    dbu = layout.dbu
    x1, y1, x2, y2 = (round(value / dbu) for value in die_numbers)
    if x2 <= x1 or y2 <= y1:
        raise InputError(f"empty die {die_numbers}")
    die = db.Box(x1, y1, x2, y2)
    notch = db.Box((x1 + x2) // 2, (y1 + y2) // 2, x2, y2)
    outline = db.Region(die) - db.Region(notch)
    return die, notch, outline, outline.sized(-round(edge / dbu))


def flat(layout, top, index):
    return db.Region(top.begin_shapes_rec(index))


def fill_layers(layout):
    return [index for index in layout.layer_indexes() if layout.get_info(index).datatype == FILL_DATATYPE]


def describe(layout, region, limit=3):
    boxes = [str(polygon.bbox().to_dtype(layout.dbu)) for polygon in region.each()]
    more = f" and {len(boxes) - limit} more" if len(boxes) > limit else ""
    return ", ".join(boxes[:limit]) + more


def check_top_metal2(layout, top):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == TOP_METAL2:
            shapes = flat(layout, top, index)
            texts = db.Texts(top.begin_shapes_rec(index))
            if not shapes.is_empty() or not texts.is_empty():
                found.append(f"{info.layer}/{info.datatype}: {shapes.count()} shapes, {texts.count()} labels")
    return found


def check_notch(layout, top, die, notch):
    """Every shape or label inside the notch, save the flow's die box on the marker layer."""
    notch_region = db.Region(notch)
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = db.Region()
        labels = 0
        iterator = top.begin_shapes_rec_overlapping(index, notch)
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.is_text():
                position = iterator.trans() * shape.text.trans.disp.to_p()
                if notch.left < position.x < notch.right and notch.bottom < position.y < notch.top:
                    labels += 1
            elif shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
                polygon = shape.polygon.transformed(iterator.trans())
                if (info.layer, info.datatype) == DIE_MARKER and iterator.cell_index() == top.cell_index() \
                        and polygon.is_box() and polygon.bbox() == die:
                    iterator.next()
                    continue
                shapes.insert(polygon)
            iterator.next()
        inside = shapes & notch_region
        if not inside.is_empty() or labels:
            found.append(f"{info.layer}/{info.datatype}: {inside.count()} shapes ({describe(layout, inside)}), "
                         f"{labels} labels")
    return found


def check_boundary(layout, top, outline):
    index = layout.find_layer(*BOUNDARY)
    if index is None:
        return [f"no layer {BOUNDARY[0]}/{BOUNDARY[1]}"]
    boundary = flat(layout, top, index)
    if boundary.is_empty():
        return [f"nothing on {BOUNDARY[0]}/{BOUNDARY[1]}"]
    difference = boundary ^ outline
    if not difference.is_empty():
        area = difference.area() * layout.dbu * layout.dbu
        return [f"{BOUNDARY[0]}/{BOUNDARY[1]} differs from the L by {area:.3f} um2 ({describe(layout, difference)})"]
    return []


def macro_zones(layout, top, macro, keepout):
    """The macros' footprints, each its cell's own boundary box where it has one, and their keep-outs."""
    zones = db.Region()
    marker = layout.find_layer(*DIE_MARKER)
    for instance in top.each_inst():
        if instance.cell.name != macro:
            continue
        cell = instance.cell
        boxes = [shape.bbox() for shape in cell.shapes(marker).each()] if marker is not None else []
        footprint = boxes[0] if len(boxes) == 1 else cell.bbox()
        if instance.is_regular_array():
            raise InputError(f"{macro} is placed as an array, which the check does not read")
        zones.insert(footprint.transformed(instance.cplx_trans))
    if zones.is_empty():
        raise InputError(f"no instance of {macro} in {top.name}")
    return zones, zones.sized(round(keepout / layout.dbu))


def check_fill_in(layout, top, zone, inside, open_layers=()):
    """Fill shapes that overlap the zone, or with inside set, that leave it."""
    found = []
    for index in fill_layers(layout):
        info = layout.get_info(index)
        if info.layer in open_layers:
            continue
        fill = flat(layout, top, index)
        wrong = fill - zone if inside else fill & zone
        if not wrong.is_empty():
            found.append(f"{info.layer}/{info.datatype}: {wrong.count()} pieces ({describe(layout, wrong)})")
    return found


def windows(die, dbu):
    """The kit's window grid over the die, with the extra row and column that end on its top and right edges."""
    width, height = die.width(), die.height()
    size, step = round(WINDOW / dbu), round(WINDOW_STEP / dbu)
    columns = max(1 + (width - size) // step, 1)
    rows = max(1 + (height - size) // step, 1)
    xs = [die.left + column * step for column in range(columns)]
    ys = [die.bottom + row * step for row in range(rows)]
    if width > size + (columns - 1) * step:
        xs.append(die.left + width - size)
    if height > size + (rows - 1) * step:
        ys.append(die.bottom + height - size)
    return [db.Box(x, y, min(x + size, die.right), min(y + size, die.top)) for x in xs for y in ys]


def check_windows(layout, top, die, outline):
    """Windows whose coverage inside the L is out of the rule's range; prints every layer's lowest and highest."""
    found = []
    boxes = windows(die, layout.dbu)

    # each window is a union of the cells between window edges, so each cell is read and merged once
    xs = sorted({edge for box in boxes for edge in (box.left, box.right)})
    ys = sorted({edge for box in boxes for edge in (box.bottom, box.top)})
    cells = [db.Box(x1, y1, x2, y2) for x1, x2 in zip(xs, xs[1:]) for y1, y2 in zip(ys, ys[1:])]
    inside = [(outline & db.Region(cell)).area() for cell in cells]

    for name, number, datatypes, low, high in WINDOW_RULES:
        indexes = [index for index in (layout.find_layer(number, datatype) for datatype in datatypes) if index is not None]
        if not indexes:
            raise InputError(f"no {name} shapes")
        covered = []
        for cell, area in zip(cells, inside):
            if area == 0:
                covered.append(0)
                continue
            shapes = db.Region(db.RecursiveShapeIterator(layout, top, indexes, cell, False))
            covered.append((shapes & db.Region(cell) & outline).area())
        ratios = []
        for box in boxes:
            parts = [k for k, cell in enumerate(cells) if box.contains(cell.p1) and box.contains(cell.p2)]
            area = sum(inside[k] for k in parts)
            if area == 0:
                continue
            ratio = sum(covered[k] for k in parts) / area
            ratios.append((ratio, box))
            if not low <= ratio <= high:
                found.append(f"{name} {100 * ratio:.2f}% in {box.to_dtype(layout.dbu)}, "
                             f"{area * layout.dbu ** 2:.0f} um2 inside the L (range {100 * low:.0f} to {100 * high:.0f}%)")
        if not ratios:
            raise InputError(f"no window of {name} lies inside the L")
        lowest, highest = min(ratios, key=lambda item: item[0]), max(ratios, key=lambda item: item[0])
        print(f"windows {name:7s} {len(ratios):3d}: lowest {100 * lowest[0]:6.2f}% in {lowest[1].to_dtype(layout.dbu)}, "
              f"highest {100 * highest[0]:6.2f}%")
    return found


def fill_table(layout, top, outline):
    area = outline.area() * layout.dbu * layout.dbu
    rows = []
    for index in sorted(fill_layers(layout), key=lambda index: layout.get_info(index).layer):
        info = layout.get_info(index)
        fill = flat(layout, top, index)
        fill_area = fill.area() * layout.dbu * layout.dbu
        name = LAYER_NAMES.get(info.layer, str(info.layer))
        rows.append(f"{name:10s} {info.layer:3d}/{info.datatype:<3d} {fill.count():9d} {fill_area:12.1f} "
                    f"{100 * fill_area / area:8.2f}")
    return area, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--die", required=True, nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--edge", required=True, type=float, help="no fill within this distance of the L, um")
    parser.add_argument("--keepout", required=True, type=float, help="no fill within this distance of a macro, um")
    parser.add_argument("--macro", required=True, help="the macro's cell name")
    parser.add_argument("--only", nargs="+", help="these rules alone")
    args = parser.parse_args()

    try:
        layout, top = read_layout(args.gds)
        die, notch, outline, inner = geometry(layout, args.die, args.edge)
        footprints, zones = macro_zones(layout, top, args.macro, args.keepout)
    except InputError as error:
        print(f"fill check: {error}")
        return 2

    area, rows = fill_table(layout, top, outline)
    print(f"fill check of {args.gds} ({top.name}): L {area:.0f} um2, {footprints.count()} macros, "
          f"edge {args.edge} um, macro keep-out {args.keepout} um")
    print(f"{'layer':10s} {'gds':7s} {'shapes':>9s} {'area_um2':>12s} {'of_L_pct':>8s}")
    for row in rows:
        print(row)
    if not rows:
        print("(no fill shapes)")

    rules = [
        ("top_metal2", "no shape on TopMetal2", lambda: check_top_metal2(layout, top)),
        ("notch", "no shape in the notch", lambda: check_notch(layout, top, die, notch)),
        ("boundary", f"{BOUNDARY[0]}/{BOUNDARY[1]} is the L", lambda: check_boundary(layout, top, outline)),
        ("macro_fill", "no fill over a macro or its keep-out, but on Metal5",
         lambda: check_fill_in(layout, top, zones, False, MACRO_OPEN_LAYERS)),
        ("edge_fill", "no fill within the edge distance of the L", lambda: check_fill_in(layout, top, inner, True)),
        ("windows", "windowed coverage inside the L within the kit's ranges",
         lambda: check_windows(layout, top, die, outline)),
    ]
    unknown = set(args.only or []) - {name for name, _, _ in rules}
    if unknown:
        print(f"fill check: no rule {sorted(unknown)}")
        return 2
    results = []
    try:
        for name, rule, check in rules:
            if not args.only or name in args.only:
                results.append((name, rule, check()))
    except InputError as error:
        print(f"fill check: {error}")
        return 2
    failed = 0
    for name, rule, found in results:
        if found:
            failed += 1
            print(f"FAIL {name}: {rule}")
            for line in found:
                print(f"  {line}")
        else:
            print(f"PASS {name}: {rule}")
    print(f"fill check: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
