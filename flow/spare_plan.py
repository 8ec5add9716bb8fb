#!/usr/bin/env python3
"""Plans the spare groups on the globally placed DEF and writes the plan that the spares stage builds.

Groups stand on a centred rectangular lattice, whose cells in Manhattan distance are diamonds, so
that a lattice of pitch p leaves no point farther than about p/2 from a group. Of the lattices
tried, the one that needs the fewest groups to bring every logic cell within the reach less the
margin is taken.
"""

import argparse
import math
import re
import sys
from pathlib import Path

import numpy as np

PREFIX = "spare_"
ROW_HEIGHT = 3.78
SITE = 0.48
GROUP_ROWS = 3
COLUMNS = range(8, 15)
ROWS = range(4, 8)
SEARCH = 200.0
BORDER_STEP = 10.0
OFFSETS = sorted((abs(dx) + abs(dy), dx, dy)
                 for dx in np.arange(-SEARCH, SEARCH + 0.1, 10 * SITE)
                 for dy in np.arange(-SEARCH, SEARCH + 0.1, ROW_HEIGHT)
                 if abs(dx) + abs(dy) <= SEARCH)


class InputError(Exception):
    pass


def read_lef(path):
    masters = {}
    text = Path(path).read_text()
    for macro in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
        body = macro.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        pins = {}
        for pin in re.finditer(r"PIN\s+(\S+)\s*\n(.*?)END\s+\1", body, re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            pins[pin.group(1)] = direction.group(1) if direction else ""
        masters[macro.group(1)] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    if not masters:
        raise InputError(f"no cells in {path}")
    return masters


def read_def(path):
    if not Path(path).is_file():
        raise InputError(f"missing DEF {path}")
    text = Path(path).read_text()
    scale = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        return [s.strip() for s in found.group(1).split(";") if s.strip()] if found else []

    components = []
    for statement in section("COMPONENTS"):
        found = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", found.group(3))
        if not place:
            raise InputError(f"unplaced component {found.group(1)}")
        components.append((found.group(1).replace("\\", ""), found.group(2),
                           int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)))
    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                           text, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        rows.append((y / scale, x / scale, (x + count * step) / scale))
    blockages = []
    for statement in section("BLOCKAGES"):
        if statement.startswith("- PLACEMENT") and "SOFT" not in statement and "PARTIAL" not in statement:
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            blockages.append(tuple(int(value) / scale for value in rect.groups()))
    regions = {}
    for statement in section("REGIONS"):
        found = re.match(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        regions[found.group(1)] = tuple(int(value) / scale for value in found.groups()[1:])
    if not components or not rows:
        raise InputError(f"{path}: no components or rows")
    pins = {}
    for statement in section("PINS"):
        found = re.match(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if found and "USE SIGNAL" in statement:
            pins[found.group(1)] = (int(found.group(2)) / scale, int(found.group(3)) / scale)
    port_nets = {}
    for statement in section("NETS"):
        ends = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        ports = [pin for owner, pin in ends if owner == "PIN" and pin in pins]
        if ports:
            port_nets[ports[0]] = [owner.replace("\\", "") for owner, _ in ends if owner != "PIN"]
    return components, rows, blockages, regions, pins, port_nets


class Floor:
    """Where a group of GROUP_ROWS rows and a given width may stand."""

    def __init__(self, rows, blockages, regions):
        self.rows = {}
        for y, x1, x2 in rows:
            self.rows.setdefault(round(y / ROW_HEIGHT), []).append((x1, x2))
        self.blocked = blockages
        self.regions = regions
        self.origin_x = min(x1 for _, x1, _ in rows)

    def snap(self, x, y):
        row = max(2, round(y / ROW_HEIGHT))
        x = self.origin_x + round((x - self.origin_x) / SITE) * SITE
        return x, row

    def fits(self, x, row, width, region):
        x1, x2 = x - width / 2, x + width / 2
        y1, y2 = (row - 1) * ROW_HEIGHT, (row + GROUP_ROWS - 1) * ROW_HEIGHT
        for index in range(row - 1, row - 1 + GROUP_ROWS):
            if not any(a <= x1 + 1e-6 and x2 <= b + 1e-6 for a, b in self.rows.get(index, [])):
                return False
        box = (x1, y1, x2, y2)
        if any(overlaps(box, blocked) for blocked in self.blocked):
            return False
        for name, area in self.regions.items():
            if name == region:
                if not inside(box, area):
                    return False
            elif overlaps(box, area):
                return False
        return True

    def region_at(self, x, y):
        for name, (x1, y1, x2, y2) in self.regions.items():
            if x1 <= x <= x2 and y1 <= y <= y2:
                return name
        return None

    def nearest(self, x, y, width, region):
        """The nearest place, in Manhattan distance, where the group fits."""
        for distance, dx, dy in OFFSETS:
            px, row = self.snap(x + dx, y + dy)
            if self.fits(px, row, width, region):
                return distance, px, row
        return None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def distances(points, cells):
    """Manhattan distance from every point (rows) to every cell (columns)."""
    points = np.asarray(points, dtype=float).reshape(-1, 2)
    return np.abs(points[:, :1] - cells[:, 0]) + np.abs(points[:, 1:] - cells[:, 1])


def lattice(columns, rows, core):
    """A centred rectangular lattice whose outer points lie on the core's edges."""
    x1, y1, x2, y2 = core
    pitch_x, pitch_y = (x2 - x1) / columns, (y2 - y1) / rows
    points = [(x1 + i * pitch_x, y1 + j * pitch_y) for j in range(rows + 1) for i in range(columns + 1)]
    points += [(x1 + (i + 0.5) * pitch_x, y1 + (j + 0.5) * pitch_y) for j in range(rows) for i in range(columns)]
    return points


def centre(group):
    return group["x"], (group["row"] + 0.5) * ROW_HEIGHT


def plan_groups(columns, rows, core, floor, cells, anchors, width, target):
    """Groups of one lattice: the anchors, then lattice points, each moved to the nearest place
    where it fits, taken one at a time, the one that brings the most cells still out of reach
    within the target first, until none is left or no point helps."""
    candidates = []
    for x, y in lattice(columns, rows, core):
        if distances([(x, y)], cells).min() > target:
            continue
        region = floor.region_at(x, y)
        place = floor.nearest(x, y, width, region)
        if place is None and region:
            region = None
            place = floor.nearest(x, y, width, None)
        if place is None:
            continue
        _, px, row = place
        candidates.append({"x": px, "row": row, "region": region, "anchor": None})
    groups = list(anchors)
    best = distances([centre(g) for g in groups], cells).min(axis=0) if groups else np.full(len(cells), np.inf)
    table = distances([centre(c) for c in candidates], cells)
    covers = table <= target
    while (best > target).any():
        gains = covers[:, best > target].sum(axis=1)
        choice = int(gains.argmax())
        if gains[choice] == 0:
            break
        groups.append(candidates[choice])
        best = np.minimum(best, table[choice])
        covers[choice] = False
    return groups, best


def prune(groups, cells, target, logic):
    """Drops the lattice groups that later picks made needless, and counts the logic cells (the
    first logic points) that each remaining group serves."""
    table = distances([centre(g) for g in groups], cells)
    keep = np.ones(len(groups), dtype=bool)
    for index in np.argsort(np.bincount(table.argmin(axis=0), minlength=len(groups)), kind="stable"):
        if groups[index]["anchor"]:
            continue
        keep[index] = False
        if table[keep].min(axis=0).max() > target:
            keep[index] = True
    groups = [g for g, k in zip(groups, keep) if k]
    owner = table[keep].argmin(axis=0)
    for index, group in enumerate(groups):
        group["logic"] = int((owner[:logic] == index).sum())
    return groups, table[keep].min(axis=0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--base-cells", nargs="+", required=True)
    parser.add_argument("--dense-cells", nargs="+", required=True)
    parser.add_argument("--dense-logic", type=int, required=True)
    parser.add_argument("--tie-cell", required=True)
    parser.add_argument("--tie-fanout", type=int, required=True)
    parser.add_argument("--anchor", action="append", default=[], help="NAME=PREFIX of the unit's flops")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        for name in args.base_cells + args.dense_cells + [args.tie_cell]:
            if name not in masters:
                raise InputError(f"no LEF gives {name}")
        components, row_spans, blockages, regions, pins, port_nets = read_def(args.def_file)
    except (InputError, OSError, AttributeError) as error:
        print(f"spare plan: cannot run: {error}", file=sys.stderr)
        return 2

    existing = [name for name, *_ in components if name.startswith(PREFIX)]
    if existing:
        print(f"spare plan: {len(existing)} instances already carry the prefix {PREFIX}, such as {existing[0]}",
              file=sys.stderr)
        return 1

    # logic cells are standard cells with inputs and outputs; the SRAMs are kept out by the
    # placement blockages over them and their halos
    logic = []
    for name, master, x, y, _ in components:
        if master in masters and {"INPUT", "OUTPUT"} <= set(masters[master]["pins"].values()):
            width, height = masters[master]["size"]
            logic.append((x + width / 2, y + height / 2))
    cells = np.array(logic)
    logic_count = len(cells)
    floor = Floor(row_spans, blockages, regions)

    # global placement leaves some cells over the SRAMs and their halos; they are taken to the
    # nearest edge of the blockage, as detailed placement will move them out. The blockages of a
    # row of SRAMs overlap, so they are joined first
    joined = list(blockages)
    merged = True
    while merged:
        merged = False
        for a in range(len(joined)):
            for b in range(a + 1, len(joined)):
                if overlaps(joined[a], joined[b]):
                    first, second = joined[a], joined.pop(b)
                    joined[a] = (min(first[0], second[0]), min(first[1], second[1]),
                                 max(first[2], second[2]), max(first[3], second[3]))
                    merged = True
                    break
            if merged:
                break
    # an edge with no row beyond it, such as an SRAM row's side at the notch, is passed over
    def on_row(x, y):
        return any(a <= x <= b for a, b in floor.rows.get(int(y // ROW_HEIGHT), []))

    for x1, y1, x2, y2 in joined:
        for index in np.flatnonzero((cells[:, 0] > x1) & (cells[:, 0] < x2) & (cells[:, 1] > y1) & (cells[:, 1] < y2)):
            x, y = cells[index]
            sides = sorted([(x - x1, (x1 - SITE, y)), (x2 - x, (x2 + SITE, y)),
                            (y - y1, (x, y1 - ROW_HEIGHT / 2)), (y2 - y, (x, y2 + ROW_HEIGHT / 2))])
            reachable = [point for _, point in sides if on_row(*point)]
            cells[index] = reachable[0] if reachable else sides[0][1]
    core = (min(r[1] for r in row_spans), min(r[0] for r in row_spans),
            max(r[2] for r in row_spans), max(r[0] for r in row_spans) + ROW_HEIGHT)

    # the ports' buffers, inserted after this plan, are kept out of the fenced regions and land on
    # their borders, so the borders inside the core must be within reach as well
    border = []
    for x1, y1, x2, y2 in regions.values():
        for y in np.arange(max(y1, core[1]), min(y2, core[3]), BORDER_STEP):
            border += [(x, y) for x in (x1 - BORDER_STEP, x2 + BORDER_STEP) if core[0] <= x <= core[2]]
        for x in np.arange(max(x1, core[0]), min(x2, core[2]), BORDER_STEP):
            border += [(x, y) for y in (y1 - BORDER_STEP, y2 + BORDER_STEP) if core[1] <= y <= core[3]]
    # so are the buffers that repair puts on a port's net, along the net's path from its pin, which
    # can run where no logic stands (a reset pin far from its synchronizer); both turns of the path
    # from the pin to the centre of its loads are taken
    paths = []
    centres = {name: (x + masters[master]["size"][0] / 2, y + masters[master]["size"][1] / 2)
               for name, master, x, y, _ in components if master in masters}
    for pin, loads in port_nets.items():
        ends = np.array([centres[load] for load in loads if load in centres])
        if not len(ends):
            continue
        (px, py), (cx, cy) = pins[pin], ends.mean(axis=0)
        px, py = min(max(px, core[0]), core[2]), min(max(py, core[1]), core[3])
        steps_x = np.arange(min(px, cx), max(px, cx) + BORDER_STEP, BORDER_STEP)
        steps_y = np.arange(min(py, cy), max(py, cy) + BORDER_STEP, BORDER_STEP)
        for corner_x, corner_y in ((px, cy), (cx, py)):
            paths += [(x, corner_y) for x in steps_x] + [(corner_x, y) for y in steps_y]
    border = [point for point in border if on_row(*point)]
    border += [point for point in paths if on_row(*point)
               and not any(x1 <= point[0] <= x2 and y1 <= point[1] <= y2 for x1, y1, x2, y2 in joined)]
    if border:
        cells = np.vstack([cells, np.array(border)])

    # the widest group sets the footprint
    def inputs(name):
        return sum(1 for direction in masters[name]["pins"].values() if direction == "INPUT")

    dense = args.base_cells + args.dense_cells
    ties = math.ceil(sum(inputs(name) for name in dense) / args.tie_fanout)
    width = math.ceil(sum(masters[name]["size"][0] for name in dense + [args.tie_cell] * ties)
                      / GROUP_ROWS / SITE) * SITE + 2 * SITE

    anchors = []
    for entry in args.anchor:
        name, _, prefix = entry.partition("=")
        members = [(x, y) for cell, master, x, y, _ in components
                   if cell.startswith(prefix) and "SCD" in masters.get(master, {}).get("pins", {})]
        if not members:
            print(f"spare plan: no flops match {prefix} for anchor {name}", file=sys.stderr)
            return 1
        # the unit's densest spot: the flop with the most others within half the reach
        spots = np.array(members)
        near = distances(spots, spots) <= args.reach / 2
        x, y = spots[near[near.sum(axis=1).argmax()]].mean(axis=0)
        region = floor.region_at(x, y)
        place = floor.nearest(x, y, width, region)
        if place is None:
            print(f"spare plan: no place for anchor {name} near ({x:.1f}, {y:.1f})", file=sys.stderr)
            return 1
        _, px, row = place
        anchors.append({"x": px, "row": row, "region": region, "anchor": name})

    target = args.reach - args.margin
    options = []
    for columns in COLUMNS:
        for rows in ROWS:
            groups, distance = plan_groups(columns, rows, core, floor, cells, anchors, width, target)
            if distance.max() <= target:
                options.append((len(groups), distance.max(), columns, rows, groups, distance))
    if not options:
        print(f"spare plan: no lattice of {COLUMNS.start} to {COLUMNS.stop - 1} columns and {ROWS.start} to "
              f"{ROWS.stop - 1} rows brings every logic cell within {target} um", file=sys.stderr)
        return 1
    _, _, columns, rows, groups, distance = min(options, key=lambda option: option[:2])
    groups, distance = prune(groups, cells, target, logic_count)
    pitch_x = (core[2] - core[0]) / columns
    pitch_y = (core[3] - core[1]) / rows

    groups.sort(key=lambda g: (g["anchor"] is None, g["row"], g["x"]))
    lines = [f"lattice {columns} {rows} pitch {pitch_x:.1f} {pitch_y:.1f}",
             f"reach {args.reach} margin {args.margin} planned_max {distance.max():.1f} "
             f"planned_p95 {np.percentile(distance, 95):.1f} logic_cells {logic_count}"]
    for number, group in enumerate(groups):
        name = f"{PREFIX}g{number:02d}"
        kind = "dense" if group["logic"] >= args.dense_logic else "base"
        mix = list(args.base_cells) + (list(args.dense_cells) if kind == "dense" else [])
        y = (group["row"] + 0.5) * ROW_HEIGHT
        lines.append(f"group {name} {group['x']:.2f} {y:.2f} {group['region'] or '-'} {kind} "
                     f"{group['anchor'] or 'lattice'} {group['logic']}")

        # each tie drives whole cells, at most tie_fanout inputs, packed first fit by inputs
        loads = []
        members = []
        for index, master in sorted(enumerate(mix), key=lambda item: -inputs(item[1])):
            tie = next((t for t, load in enumerate(loads) if load + inputs(master) <= args.tie_fanout), len(loads))
            if tie == len(loads):
                loads.append(0)
            loads[tie] += inputs(master)
            base = re.sub(r"^sg13g2_", "", master)
            members.append((f"{name}_{base}_{index}", master, f"{name}_tie{tie}"))
        members += [(f"{name}_tie{tie}", args.tie_cell, "-") for tie in range(len(loads))]

        # packed into the group's rows, the widest first, each row centred on the group
        placed = [[] for _ in range(GROUP_ROWS)]
        widths = [0.0] * GROUP_ROWS
        for member in sorted(members, key=lambda m: -masters[m[1]]["size"][0]):
            row = min(range(GROUP_ROWS), key=lambda r: (widths[r], abs(r - 1)))
            placed[row].append(member)
            widths[row] += masters[member[1]]["size"][0]
        for row, row_members in enumerate(placed):
            x = floor.snap(group["x"] - widths[row] / 2, 0)[0]
            for instance, master, tie in row_members:
                y = (group["row"] - 1 + row) * ROW_HEIGHT
                lines.append(f"cell {instance} {master} {name} {x:.2f} {y:.2f} {tie}")
                x += masters[master]["size"][0]
    Path(args.output).write_text("\n".join(lines) + "\n")
    dense_count = sum(1 for line in lines if line.startswith("group") and " dense " in line)
    print(f"spare plan: {len(groups)} groups ({dense_count} dense) on a {pitch_x:.1f} by {pitch_y:.1f} um lattice, "
          f"every logic cell within {distance.max():.1f} um of a group as placed globally")
    return 0


if __name__ == "__main__":
    sys.exit(main())
