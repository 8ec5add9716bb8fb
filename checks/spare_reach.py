#!/usr/bin/env python3
"""Reach of the spare groups over a placed or routed DEF.

    python3 checks/spare_reach.py --def PLACED.def --plan spares.txt --lef STDCELL.lef --limit 150 --drift 10

A group's centre is the mean of the centres of its cells, ties included; its drift is the distance
between that centre as placed and as planned. The reach of a
logic cell (a standard cell with inputs and outputs, not a spare) is the Manhattan distance from its
centre to the nearest group centre. Exits 0 when every logic cell is within the limit and every
group within the drift limit, 1 when not, and 2 when an input cannot be read.
"""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

PREFIX = "spare_"


class InputError(Exception):
    pass


def read_lef(path):
    masters = {}
    if not Path(path).is_file():
        raise InputError(f"missing LEF {path}")
    for macro in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", Path(path).read_text(), re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
        directions = set(re.findall(r"PIN\s+\S+\s*\n\s*DIRECTION\s+(\w+)", macro.group(2)))
        masters[macro.group(1)] = ((float(size.group(1)), float(size.group(2))), directions)
    if not masters:
        raise InputError(f"no cells in {path}")
    return masters


def read_components(path, masters):
    if not Path(path).is_file():
        raise InputError(f"missing DEF {path}")
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise InputError(f"{path}: no UNITS or COMPONENTS")
    scale = float(units.group(1))
    components = {}
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        found = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", found.group(3)) if found else None
        if not place:
            raise InputError(f"unplaced or unparsed component: {statement[:80]}")
        name, master = found.group(1).replace("\\", ""), found.group(2)
        if master not in masters:
            continue
        (width, height), directions = masters[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        components[name] = (master, x + width / 2, y + height / 2, {"INPUT", "OUTPUT"} <= directions)
    return components


def read_plan(path):
    if not Path(path).is_file():
        raise InputError(f"missing spare plan {path}")
    groups, cells = {}, {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "group":
            groups[fields[1]] = (float(fields[2]), float(fields[3]), fields[6])
        elif fields and fields[0] == "cell":
            cells[fields[1]] = (fields[3], fields[2], float(fields[4]), float(fields[5]))
    if not groups or not cells:
        raise InputError(f"{path}: no groups or cells")
    return groups, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--drift", type=float, required=True)
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        components = read_components(args.def_file, masters)
        groups, cells = read_plan(args.plan)
    except (InputError, OSError) as error:
        print(f"spare reach: cannot run: {error}", file=sys.stderr)
        return 2

    faults = []
    spares = {name: entry for name, entry in components.items() if name.startswith(PREFIX)}
    unplanned = sorted(set(spares) - set(cells))
    missing = sorted(set(cells) - set(spares))
    if unplanned or missing:
        faults.append(f"{len(unplanned)} spares in no planned group {unplanned[:2]}, "
                      f"{len(missing)} planned spares not placed {missing[:2]}")

    # drift is measured between the group's centres as placed and as planned
    centres, drifts = [], []
    for group, (_, _, anchor) in groups.items():
        names = [name for name, entry in cells.items() if entry[0] == group]
        planned = [(cells[name][2] + masters[cells[name][1]][0][0] / 2, cells[name][3] + masters[cells[name][1]][0][1] / 2)
                   for name in names if cells[name][1] in masters]
        members = [spares[name][1:3] for name in names if name in spares]
        if not members or len(planned) != len(names):
            faults.append(f"{group}: no cell placed, or a cell of no known kind")
            continue
        cx, cy = np.mean(members, axis=0)
        px, py = np.mean(planned, axis=0)
        centres.append((cx, cy))
        drifts.append((abs(cx - px) + abs(cy - py), group, anchor))
    logic = np.array([(cx, cy) for name, (_, cx, cy, is_logic) in components.items()
                      if is_logic and not name.startswith(PREFIX)])
    if not len(logic) or not centres:
        print("spare reach: cannot run: no logic cells or no placed groups", file=sys.stderr)
        return 2

    centres = np.array(centres)
    reach = np.full(len(logic), np.inf)
    for cx, cy in centres:
        reach = np.minimum(reach, np.abs(logic[:, 0] - cx) + np.abs(logic[:, 1] - cy))
    worst = logic[reach.argmax()]
    drift, drift_group, drift_anchor = max(drifts)
    percentiles = {p: np.percentile(reach, p) for p in (50, 90, 95, 99)}

    print(f"def   {args.def_file}")
    print(f"plan  {args.plan}")
    print(f"{len(groups)} groups, {len(spares)} spare instances, {len(logic)} logic cells")
    print("reach, Manhattan from a logic cell's centre to the nearest group centre (um):")
    print("  " + "  ".join(f"p{p} {value:.1f}" for p, value in percentiles.items())
          + f"  max {reach.max():.1f} at ({worst[0]:.1f}, {worst[1]:.1f}), limit {args.limit:.0f}")
    print(f"drift, group centre as placed to as planned: max {drift:.1f} um ({drift_group}, {drift_anchor}), "
          f"limit {args.drift:.0f}")
    if reach.max() > args.limit:
        faults.append(f"{int((reach > args.limit).sum())} logic cells farther than {args.limit:.0f} um "
                      f"from a group, the worst {reach.max():.1f} um")
    far = [f"{group} {value:.1f} um" for value, group, _ in sorted(drifts, reverse=True) if value > args.drift]
    if far:
        faults.append(f"{len(far)} groups moved more than {args.drift:.0f} um from their plan: {', '.join(far[:4])}")

    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"spare reach: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
