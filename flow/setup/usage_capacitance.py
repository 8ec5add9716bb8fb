#!/usr/bin/env python3
"""Global-route capacitance of each net from the routing usage along its route.

Each layer has a capacitance per micron for each band of usage of the
global-route cells that a wire passes (rc_usage.csv, which make_setup.py
fits). Usage is counted over the layers of the wire's direction together,
which fits the extraction better than a count for each layer on its own.
"""

import argparse
import csv
import math
import sys
from collections import Counter
from pathlib import Path


# a net keeps at least this share of its counted length after the pin access is taken off
KEPT_LENGTH = 0.5


class EstimateError(Exception):
    pass


# inputs

def spef_totals(path):
    """Total capacitance of each net of a SPEF file, in pF, by name without escapes."""
    if not Path(path).is_file():
        raise EstimateError(f"missing {path}")
    names, totals, unit, mapping = {}, {}, None, False
    with open(path) as spef:
        for number, line in enumerate(spef, start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                scale = {"PF": 1.0, "FF": 1e-3}.get(words[2].upper()) if len(words) == 3 else None
                if scale is None:
                    raise EstimateError(f"{path}:{number}: unknown capacitance unit '{line.strip()}'")
                unit = float(words[1]) * scale
            elif words[0] == "*NAME_MAP":
                mapping = True
            elif words[0] == "*D_NET":
                mapping = False
                if len(words) != 3:
                    raise EstimateError(f"{path}:{number}: unreadable net line '{line.strip()}'")
                key = words[1]
                name = names.get(key[1:], key) if key.startswith("*") else key
                totals[name.replace("\\", "")] = float(words[2])
            elif mapping and len(words) == 2 and words[0].startswith("*"):
                names[words[0][1:]] = words[1]
    if unit is None or not totals:
        raise EstimateError(f"{path}: no unit or no nets")
    return {name: value * unit for name, value in totals.items()}


def read_guides(path):
    """Guide boxes of each net: [(layer, x0, y0, x1, y1)] in database units."""
    if not Path(path).is_file():
        raise EstimateError(f"missing {path}")
    guides, name, inside = {}, None, False
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                if name is None or inside:
                    raise EstimateError(f"{path}:{number}: '(' out of place")
                inside = True
            elif words == [")"]:
                if not inside:
                    raise EstimateError(f"{path}:{number}: ')' out of place")
                inside, name = False, None
            elif inside and len(words) == 5:
                guides[name].append((words[4], *map(int, words[:4])))
            elif not inside and len(words) == 1:
                name = words[0].replace("\\", "")
                guides[name] = []
            else:
                raise EstimateError(f"{path}:{number}: unreadable guide line '{line.strip()}'")
    if not guides:
        raise EstimateError(f"{path}: no guides")
    return guides


def spef_pins(path):
    """Number of pins of each net of a SPEF file, from its *CONN section."""
    if not Path(path).is_file():
        raise EstimateError(f"missing {path}")
    names, pins, mapping, name = {}, {}, False, None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                mapping = True
            elif words[0] == "*D_NET":
                mapping = False
                key = words[1]
                name = (names.get(key[1:], key) if key.startswith("*") else key).replace("\\", "")
                pins[name] = 0
            elif words[0] in ("*I", "*P") and name is not None:
                pins[name] += 1
            elif words[0] == "*END":
                name = None
            elif mapping and len(words) == 2 and words[0].startswith("*"):
                names[words[0][1:]] = words[1]
    if not pins:
        raise EstimateError(f"{path}: no nets")
    return pins


def read_table(path):
    """Layers with direction, track pitch and capacitance by usage band, and the pin access in um, from rc_usage.csv."""
    if not Path(path).is_file():
        raise EstimateError(f"missing {path}")
    with open(path) as file:
        rows = [row for row in csv.reader(line for line in file if not line.startswith("#"))]
    if not rows or rows[0][:4] != ["layer", "direction", "pitch_um", "counted"]:
        raise EstimateError(f"{path}: expected the header layer,direction,pitch_um,counted,<usage bands>")
    edges = [float(value) for value in rows[0][4:]]
    if not edges or edges[0] != 0.0 or edges != sorted(edges):
        raise EstimateError(f"{path}: usage bands must start at 0 and rise")
    layers = {}
    access = [row for row in rows[1:] if row[:1] == ["pin_access"]]
    if len(access) != 1 or len(access[0]) != len(rows[0]) or len(set(access[0][4:])) != 1:
        raise EstimateError(f"{path}: expected one pin_access row with the same length in um in every band")
    pin_access = float(access[0][4])
    if pin_access < 0:
        raise EstimateError(f"{path}: negative pin access")
    for row in rows[1:]:
        if row is access[0]:
            continue
        if len(row) != len(rows[0]) or row[1] not in ("horizontal", "vertical") or row[3] not in ("0", "1"):
            raise EstimateError(f"{path}: unreadable row {row}")
        values = [float(value) for value in row[4:]]
        if min(values) <= 0:
            raise EstimateError(f"{path}: {row[0]} has a capacitance of 0 or less")
        layers[row[0]] = {"direction": row[1], "pitch": float(row[2]), "counted": row[3] == "1", "capacitance": values}
    if not any(layer["counted"] for layer in layers.values()):
        raise EstimateError(f"{path}: no layer counts toward usage")
    return edges, layers, pin_access


# usage of the global-route grid

def gcell_step(guides):
    """Width of the global-route grid: the commonest side of a guide box, since each pin has a box of one cell."""
    sides = Counter(min(x1 - x0, y1 - y0) for boxes in guides.values() for _, x0, y0, x1, y1 in boxes)
    step = sides.most_common(1)[0][0]
    if step <= 0:
        raise EstimateError("guides: a box of no size")
    return step


def cells(low, high, step):
    """Grid cells that a box edge range covers; the last cell of the die may be wider than the step."""
    return range(low // step, max(low // step + 1, -(-high // step)))


def usage_map(guides, layers, step, dbu):
    """Share of the tracks of each grid cell in use, by direction.

    A guide box longer than one cell in its layer's direction is a wire,
    which takes one track in each cell that it passes. The counted layers of
    one direction are taken together and divided by their tracks together.
    Each cell then takes a quarter of the usage of each of its two neighbours
    across the direction and keeps half of its own, because the detailed
    route moves wires up to a cell aside from their guides.
    """
    count = {"horizontal": {}, "vertical": {}}
    for boxes in guides.values():
        for layer, x0, y0, x1, y1 in boxes:
            if layer not in layers or not layers[layer]["counted"]:
                continue
            direction = layers[layer]["direction"]
            cells_x = cells(x0, x1, step)
            cells_y = cells(y0, y1, step)
            along = cells_x if direction == "horizontal" else cells_y
            if len(along) < 2:
                continue
            target = count[direction]
            for cell_x in cells_x:
                for cell_y in cells_y:
                    target[cell_x, cell_y] = target.get((cell_x, cell_y), 0) + 1
    tracks = {direction: 0.0 for direction in count}
    for layer in layers.values():
        if layer["pitch"] <= 0:
            raise EstimateError("table: a layer has no track pitch")
        if layer["counted"]:
            tracks[layer["direction"]] += step / (layer["pitch"] * dbu)
    for direction, value in tracks.items():
        if value == 0:
            raise EstimateError(f"table: no {direction} layer counts toward usage")
    usage = {}
    for direction, counted in count.items():
        aside = (0, 1) if direction == "horizontal" else (1, 0)
        spread = {}
        for (cell_x, cell_y), value in counted.items():
            share = value / tracks[direction]
            for offset, weight in ((-1, 0.25), (0, 0.5), (1, 0.25)):
                cell = (cell_x + offset * aside[0], cell_y + offset * aside[1])
                spread[cell] = spread.get(cell, 0.0) + weight * share
        usage[direction] = spread
    return usage


def band(value, edges):
    index = 0
    while index + 1 < len(edges) and value >= edges[index + 1]:
        index += 1
    return index


def layer_bands(boxes, layers, usage, edges, step):
    """Share of a net's grid cells in each usage band, for each layer of its guides."""
    shares = {}
    every = [0] * len(edges)
    for layer, x0, y0, x1, y1 in boxes:
        if layer not in layers:
            continue
        used = usage[layers[layer]["direction"]]
        counts = shares.setdefault(layer, [0] * len(edges))
        for cell_x in cells(x0, x1, step):
            for cell_y in cells(y0, y1, step):
                index = band(used.get((cell_x, cell_y), 0.0), edges)
                counts[index] += 1
                every[index] += 1
    return shares, every


def net_lengths(estimates, unit, layers):
    """Length of each net on each layer as the estimator counts it, in um."""
    lengths = {}
    for layer in layers:
        for name, value in spef_totals(Path(estimates) / f"{layer}_slow.spef").items():
            lengths.setdefault(name, {})[layer] = value / unit
    return lengths


def band_lengths(guides, lengths, layers, edges, dbu):
    """Each net's length by layer and usage band: {net: {layer: [um in each band]}}.

    A layer's length is shared out over the bands of the net's cells on that
    layer; where the net has no box on the layer, over the bands of all its
    cells.
    """
    step = gcell_step(guides)
    usage = usage_map(guides, layers, step, dbu)
    result = {}
    for name, by_layer in lengths.items():
        shares, every = layer_bands(guides.get(name, []), layers, usage, edges, step)
        entry = {}
        for layer, length in by_layer.items():
            counts = shares.get(layer) or every
            total = sum(counts)
            if length > 0 and total == 0:
                raise EstimateError(f"{name}: {length:.1f} um on {layer} but no guide")
            entry[layer] = [length * count / total if total else 0.0 for count in counts]
        result[name] = entry
    return result


def take_pin_access(bands, pins, access):
    """Shortens each net's lengths in proportion by the length that the estimator counts at its pins.

    The estimator counts a few um of pin access at each pin that the router
    does not route, which reads short nets high against long ones.
    """
    result = {}
    for name, entry in bands.items():
        if name not in pins:
            raise EstimateError(f"{name}: no pins in the estimate")
        length = sum(sum(values) for values in entry.values())
        keep = max(KEPT_LENGTH, 1.0 - access * pins[name] / length) if length > 0 else 1.0
        result[name] = {layer: [value * keep for value in values] for layer, values in entry.items()}
    return result


def capacitance(bands, layers):
    return sum(sum(length * value for length, value in zip(lengths, layers[layer]["capacitance"]))
               for layer, lengths in bands.items())


# output

def scale_spef(tree, targets, output):
    """Copies the tree estimate with each net's capacitance scaled to its nominal target."""
    totals = spef_totals(tree)
    names, mapping, factor, section = {}, False, None, None
    scaled = 0
    with open(tree) as source, open(output, "w") as target:
        for number, line in enumerate(source, start=1):
            words = line.split()
            if words and words[0] == "*C_UNIT":
                if words[1:] != ["1", "PF"]:
                    raise EstimateError(f"{tree}:{number}: expected '*C_UNIT 1 PF'")
            elif words and words[0] == "*NAME_MAP":
                mapping = True
            elif words and words[0] == "*D_NET":
                mapping = False
                key = words[1]
                name = (names.get(key[1:], key) if key.startswith("*") else key).replace("\\", "")
                total = totals[name]
                factor = targets[name] / total if name in targets and total > 0 else None
                if factor is None and total > 0:
                    raise EstimateError(f"{tree}: no usage estimate for net {name}")
                if factor is not None:
                    line = f"*D_NET {key} {total * factor:.6g}\n"
                    scaled += 1
                section = None
            elif mapping and len(words) == 2 and words[0].startswith("*"):
                names[words[0][1:]] = words[1]
            elif words and words[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = words[0]
            elif section == "*CAP" and factor is not None and words:
                if len(words) != 3:
                    raise EstimateError(f"{tree}:{number}: coupling or unreadable capacitance '{line.strip()}'")
                line = f"{words[0]} {words[1]} {float(words[2]) * factor:.6g}\n"
            target.write(line)
    return scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--layer-estimates", required=True, help="folder of LAYER_slow.spef")
    parser.add_argument("--unit", type=float, required=True, help="unit capacitance of those estimates, pF/um")
    parser.add_argument("--tree", required=True, help="estimate by the layer table, one corner")
    parser.add_argument("--table", required=True)
    parser.add_argument("--dbu", type=int, required=True, help="database units per um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        edges, layers, access = read_table(args.table)
        lengths = net_lengths(args.layer_estimates, args.unit, layers)
        bands = band_lengths(read_guides(args.guides), lengths, layers, edges, args.dbu)
        bands = take_pin_access(bands, spef_pins(args.tree), access)
        targets = {name: capacitance(entry, layers) for name, entry in bands.items()}
        scaled = scale_spef(args.tree, targets, args.output)
    except EstimateError as error:
        print(f"usage_capacitance: {error}", file=sys.stderr)
        return 2
    total = sum(targets.values())
    if not math.isfinite(total) or scaled == 0:
        print("usage_capacitance: no net was estimated", file=sys.stderr)
        return 2
    print(f"usage_capacitance: {scaled} nets, {total:.3f} pF of wire at nominal capacitance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
