#!/usr/bin/env python3
"""The block's LEF abstract as an L, from the router's abstract of the whole box."""

import argparse
import re
import sys
from pathlib import Path

UNITS = 1000


class InputError(Exception):
    pass


def dbu(text):
    return round(float(text) * UNITS)


def microns(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


def layer_pitches(tech):
    pitches = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", tech.read_text(), re.M | re.S):
        found = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        if found:
            pitches[name] = dbu(found[1])
    return pitches


def parse_abstract(text):
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.M | re.S)
    if not macro:
        raise InputError("no MACRO in the abstract")
    body = macro[2]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise InputError("no SIZE in the abstract")
    pins = []
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(dbu(value) for value in words[1:5])))
            elif words[:1] == ["POLYGON"]:
                raise InputError(f"pin {name} has a polygon, which this script does not cut out")
        pins.append({"name": name, "body": pin_body, "shapes": shapes})
    obstructed = re.findall(r"^\s*LAYER (\S+) ;", body[body.index("  OBS"):], re.M) if "  OBS" in body else []
    return macro[1], (dbu(size[1]), dbu(size[2])), pins, obstructed


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def subtract(region, holes):
    """Rectangles that cover the region less the holes, in horizontal slabs merged upwards."""
    ys = sorted({y for box in region + holes for y in (box[1], box[3])})
    done, open_boxes = [], {}
    for bottom, top in zip(ys, ys[1:]):
        cover = sorted((box[0], box[2]) for box in region if box[1] <= bottom and box[3] >= top)
        cuts = sorted((box[0], box[2]) for box in holes if box[1] <= bottom and box[3] >= top)
        spans = []
        for left, right in cover:
            start = left
            for cut_left, cut_right in cuts:
                if cut_right <= start or cut_left >= right:
                    continue
                if cut_left > start:
                    spans.append((start, cut_left))
                start = max(start, cut_right)
            if start < right:
                spans.append((start, right))
        still_open = {}
        for span in spans:
            if span in open_boxes:
                still_open[span] = (open_boxes[span][0], top)
            else:
                still_open[span] = (bottom, top)
        for span, (low, high) in open_boxes.items():
            if span not in still_open:
                done.append((span[0], low, span[1], high))
        open_boxes = still_open
    done += [(span[0], low, span[1], high) for span, (low, high) in open_boxes.items()]
    return sorted(done, key=lambda box: (box[1], box[0]))


def rect_lines(boxes):
    return [f"      RECT {' '.join(microns(value) for value in box)} ;" for box in boxes]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", type=Path)
    parser.add_argument("--tech", type=Path, required=True, help="technology LEF, for the layer pitches")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--obstruct", nargs="+", required=True, help="layers obstructed over the L")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    try:
        text = args.abstract.read_text()
        name, (width, height), pins, obstructed = parse_abstract(text)
        pitches = layer_pitches(args.tech)

        # the L: the box less its north-east quarter, which belongs to the PHY and its PLL
        notch = (width // 2, height // 2, width, height)
        outline = [(0, 0, width, height // 2), (0, height // 2, width // 2, height)]
        unknown = [layer for layer in obstructed if layer not in args.obstruct]
        if unknown:
            raise InputError(f"the block has shapes on {', '.join(unknown)}, which the abstract does not obstruct")

        holes = {layer: [] for layer in args.obstruct}
        clocks = set(args.clocks)
        sides = {}
        for pin in pins:
            if not pin["shapes"]:
                raise InputError(f"pin {pin['name']} has no shape")
            for layer, box in pin["shapes"]:
                if subtract([box], outline) or overlaps(box, notch):
                    raise InputError(f"pin {pin['name']} has a shape outside the L on {layer}: {box}")
                if layer not in holes:
                    raise InputError(f"pin {pin['name']} is on {layer}, which the abstract does not obstruct")
                clearance = pitches[layer]
                holes[layer].append((box[0] - clearance, box[1] - clearance, box[2] + clearance, box[3] + clearance))
            supply = re.search(r"USE (POWER|GROUND) ;", pin["body"])
            if supply and {layer for layer, _ in pin["shapes"]} != {args.supply_layer}:
                raise InputError(f"supply pin {pin['name']} is not on {args.supply_layer} alone")
            if not supply:
                layer, box = pin["shapes"][0]
                touching = [side for side, touches in (
                    ("west", box[0] == 0), ("south", box[1] == 0),
                    ("notch west", box[2] == notch[0] and box[1] >= notch[1]),
                    ("notch south", box[3] == notch[1] and box[0] >= notch[0]),
                    ("east", box[2] == width), ("north", box[3] == height)) if touches]
                if len(touching) != 1:
                    raise InputError(f"pin {pin['name']} does not stand on one edge of the L")
                sides.setdefault((touching[0], layer), []).append(pin["name"])
            if pin["name"] in clocks:
                pin["body"] = pin["body"].replace("USE SIGNAL ;", "USE CLOCK ;")
        missing = clocks - {pin["name"] for pin in pins}
        if missing:
            raise InputError(f"no clock pin {', '.join(sorted(missing))}")
    except (InputError, OSError, KeyError) as error:
        print(f"lef: {args.abstract}: {error}", file=sys.stderr)
        return 1

    head = text[:text.index("MACRO ")].strip()
    lines = [f"# {name}: the routed block's abstract as an L, written by flow/handoff/lef.py; do not edit",
             head, "", f"MACRO {name}", "  CLASS BLOCK ;", f"  FOREIGN {name} 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {microns(width)} BY {microns(height)} ;"]
    for pin in pins:
        lines.append(f"  PIN {pin['name']}\n{pin['body']}  END {pin['name']}")

    # the outline as overlap shapes, so that the chip can place the PHY in the notch
    lines += ["  OBS", "    LAYER OVERLAP ;", *rect_lines(outline)]
    for layer in args.obstruct:
        lines.append(f"    LAYER {layer} ;")
        lines += rect_lines(subtract(outline, holes[layer]))
    lines += ["  END", f"END {name}", "", "END LIBRARY", ""]
    args.output.write_text("\n".join(lines))

    for (side, layer), names in sorted(sides.items()):
        print(f"{side} edge, {layer}: {len(names)} pins")
    print(f"{args.output.name}: {len(pins)} pins, the L of {microns(width)} x {microns(height)} um less its north-east quarter")
    return 0


if __name__ == "__main__":
    sys.exit(main())
