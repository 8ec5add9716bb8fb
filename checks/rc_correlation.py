#!/usr/bin/env python3
"""Estimated against extracted capacitance of the routed nets.

Compares the global-route estimate of each net whose detailed route is longer
than the length limit with the extraction of the routed block, and holds the
mean error and the share of nets within the band to their targets. Exits 0 when
both hold, 1 when one misses, 2 when an input cannot be read.
"""

import argparse
import csv
import re
import statistics
import sys
from collections import Counter
from pathlib import Path


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def net_capacitance(path):
    """Total capacitance of each net of a SPEF file, in pF."""
    if not Path(path).is_file():
        raise InputError(f"missing SPEF {path}")
    names = {}
    totals = {}
    unit = None
    section = None
    with open(path) as spef:
        for number, line in enumerate(spef, start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                scale = {"PF": 1.0, "FF": 1e-3}.get(words[2].upper())
                if scale is None or len(words) != 3:
                    raise InputError(f"{path}:{number}: unknown capacitance unit '{line.strip()}'")
                unit = float(words[1]) * scale
            elif words[0] == "*NAME_MAP":
                section = "map"
            elif words[0] == "*D_NET":
                section = "nets"
                if len(words) != 3:
                    raise InputError(f"{path}:{number}: unreadable net line '{line.strip()}'")
                key = words[1]
                name = names.get(key[1:], key) if key.startswith("*") else key
                totals[plain(name)] = float(words[2])
            elif section == "map" and words[0].startswith("*") and len(words) == 2:
                names[words[0][1:]] = words[1]
    if unit is None:
        raise InputError(f"{path}: no *C_UNIT line")
    if not totals:
        raise InputError(f"{path}: no *D_NET section")
    return {name: value * unit for name, value in totals.items()}


def routed_lengths(path):
    """Detailed-route length of each net, in um, from the router's wire length report."""
    if not Path(path).is_file():
        raise InputError(f"missing wire length report {path}")
    lengths = {}
    with open(path) as report:
        header = report.readline().split()
        if header[:3] != ["tool", "net", "total_wl"]:
            raise InputError(f"{path}: unexpected header '{' '.join(header)}'")
        for number, line in enumerate(report, start=2):
            words = line.split()
            if not words:
                continue
            if len(words) < 3 or words[0] != "drt:":
                raise InputError(f"{path}:{number}: not a detailed-route line '{line.strip()}'")
            lengths[plain(words[1])] = float(words[2])
    if not lengths:
        raise InputError(f"{path}: no nets")
    return lengths


# classes of the nets outside the band

LENGTH_BINS = [(0.0, "up to 200 um"), (200.0, "200 to 500 um"), (500.0, "500 to 1000 um"), (1000.0, "1000 um and over")]
# the hook before detailed routing reroutes a candidate with less than this share of its timed
# route on its guides' layers (flow/detail_route_pre.tcl)
GUIDE_SHARE = 0.8
# width of the strip along the notch's two inner edges, and the share of each arm's length, from
# its outer end, that counts as its end
NOTCH_STRIP = 50.0
ARM_END = 0.25
# longest piece of a routed segment that is put in one region
PIECE = 5.0


def read_lefs(paths):
    """Size in um of each block (macro) and the direction of each routing layer, from the LEF files."""
    sizes = {}
    directions = {}
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"missing LEF {path}")
        text = Path(path).read_text()
        for found in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)", found.group(2), re.M)
            if direction:
                directions[found.group(1)] = direction.group(1).lower()
        for found in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            if re.search(r"^\s*CLASS\s+BLOCK\b", found.group(2), re.M):
                size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(2), re.M)
                if size is None:
                    raise InputError(f"{path}: block {found.group(1)} has no SIZE")
                sizes[found.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes or not directions:
        raise InputError("the LEF files need a block (CLASS BLOCK) and the routing layers")
    return sizes, directions


def def_statements(lines, section):
    """Statements of one DEF section, each as its list of words."""
    statement = []
    inside = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[0] == section:
                inside = True
            continue
        if words[:2] == ["END", section]:
            return
        statement += words
        if statement[-1] == ";":
            yield statement
            statement = []
    raise InputError(f"DEF: no END {section}")


def read_def(path, blocks):
    """Die box, macro boxes (um) and the routed wire of each net: {net: [(layer, x0, y0, x1, y1)]}."""
    if not Path(path).is_file():
        raise InputError(f"missing DEF {path}")
    with open(path) as file:
        lines = file.read().splitlines()
    header = "\n".join(lines[:200])
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", header, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header, re.M)
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or rectangular DIEAREA")
    dbu = int(units.group(1))
    box = tuple(int(value) / dbu for value in die.groups())

    macros = []
    for words in def_statements(lines, "COMPONENTS"):
        if words[2] not in blocks:
            continue
        if "+" not in words or not any(word in ("PLACED", "FIXED") for word in words):
            raise InputError(f"{path}: macro {words[1]} is not placed")
        at = words.index("(")
        x, y, orient = int(words[at + 1]) / dbu, int(words[at + 2]) / dbu, words[at + 4]
        width, height = blocks[words[2]]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((x, y, x + width, y + height))
    if not macros:
        raise InputError(f"{path}: no placed macro")

    wires = {}
    clocks = set()
    for words in def_statements(lines, "NETS"):
        name = plain(words[1])
        segments = wires.setdefault(name, [])
        if "CLOCK" in words and words[words.index("CLOCK") - 1] == "USE":
            clocks.add(name)
        index = 2
        while index < len(words):
            if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER"):
                index += 1
                continue
            layer = words[index + 1]
            index += 2
            previous = None
            while index < len(words) and words[index] not in ("NEW", "+", ";"):
                word = words[index]
                if word == "RECT":
                    index += 7
                    continue
                virtual = word == "VIRTUAL"
                if virtual:
                    index += 1
                elif word != "(":
                    index += 1
                    continue
                end = words.index(")", index)
                coordinates = words[index + 1:end]
                if len(coordinates) not in (2, 3) or (previous is None and "*" in coordinates[:2]):
                    raise InputError(f"{path}: net {name}: unreadable point {' '.join(words[index:end + 1])}")
                x = previous[0] if coordinates[0] == "*" else int(coordinates[0])
                y = previous[1] if coordinates[1] == "*" else int(coordinates[1])
                if previous is not None and not virtual and (x, y) != previous:
                    segments.append((layer, previous[0] / dbu, previous[1] / dbu, x / dbu, y / dbu))
                previous = (x, y)
                index = end + 1
    if not wires:
        raise InputError(f"{path}: no NETS section")
    return dbu, box, macros, wires, clocks


def region_finder(box, macros):
    """Region of a point of the L: the macros first, then the north channel, the notch's edge and the arm ends.

    The notch is the north-east quarter of the box. The north channel lies between the two macro
    rows of the north arm, from the west edge to the strip along the notch.
    """
    x_low, y_low, x_high, y_high = box
    notch_x = (x_low + x_high) / 2
    notch_y = (y_low + y_high) / 2
    north = [macro for macro in macros if macro[0] < notch_x and macro[1] >= notch_y - 1.0]
    if len({round(macro[1], 1) for macro in north}) < 2:
        raise InputError("the north arm has fewer than two macro rows, so no north channel")
    lower = min(macro[1] for macro in north)
    channel_low = max(macro[3] for macro in north if round(macro[1], 1) == round(lower, 1))
    channel_high = min(macro[1] for macro in north if macro[1] > channel_low)
    east_end = x_high - ARM_END * (x_high - notch_x)
    north_end = y_high - ARM_END * (y_high - notch_y)

    def region(x, y):
        for x0, y0, x1, y1 in macros:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return "over the macros"
        if x < notch_x - NOTCH_STRIP and channel_low <= y <= channel_high:
            return "north channel"
        if (notch_x - NOTCH_STRIP <= x <= notch_x and y >= notch_y - NOTCH_STRIP) or \
                (notch_y - NOTCH_STRIP <= y <= notch_y and x >= notch_x - NOTCH_STRIP):
            return "notch's edge"
        if (y < notch_y and x >= east_end) or (x < notch_x and y >= north_end):
            return "arm ends"
        return "rest"

    return region


def wire_by_region(segments, region):
    """Length in um of a net's routed wire on each layer and in each region."""
    layers = Counter()
    regions = Counter()
    for layer, x0, y0, x1, y1 in segments:
        length = abs(x1 - x0) + abs(y1 - y0)
        layers[layer] += length
        pieces = max(1, int(length / PIECE + 0.999))
        for piece in range(pieces):
            share = (piece + 0.5) / pieces
            regions[region(x0 + share * (x1 - x0), y0 + share * (y1 - y0))] += length / pieces
    return layers, regions


def read_timed_lengths(path):
    """Each candidate's length by layer in the timed route, in um, from the hook's report."""
    if not Path(path).is_file():
        raise InputError(f"missing timed route lengths {path}")
    with open(path) as report:
        header = report.readline().split()
        if header[:3] != ["tool", "net", "total_wl"]:
            raise InputError(f"{path}: unexpected header '{' '.join(header)}'")
        columns = {index: column[:-3] for index, column in enumerate(header) if column.endswith("_wl") and column != "total_wl"}
        lengths = {}
        for number, line in enumerate(report, start=2):
            words = line.split()
            if len(words) != len(header) or words[0] != "drt:":
                raise InputError(f"{path}:{number}: unreadable line '{line.strip()}'")
            lengths[plain(words[1])] = {layer: float(words[index]) for index, layer in columns.items()}
    if not lengths:
        raise InputError(f"{path}: no candidates")
    return lengths


def read_guide_spans(path, layer_directions):
    """Each net's global-route length by layer as the hook counts it, in dbu: the gcells each guide passes less one."""
    if not Path(path).is_file():
        raise InputError(f"missing guides {path}")
    boxes = {}
    name = None
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            words = line.split()
            if words == ["("] or not words:
                continue
            if words == [")"]:
                name = None
            elif len(words) == 1 and name is None:
                name = plain(words[0])
                boxes[name] = []
            elif len(words) == 5 and name is not None:
                boxes[name].append((words[4], *map(int, words[:4])))
            else:
                raise InputError(f"{path}:{number}: unreadable guide line '{line.strip()}'")
    if not boxes:
        raise InputError(f"{path}: no guides")
    step = Counter(min(x1 - x0, y1 - y0) for entries in boxes.values() for _, x0, y0, x1, y1 in entries).most_common(1)[0][0]
    spans = {}
    for name, entries in boxes.items():
        lengths = Counter()
        for layer, x0, y0, x1, y1 in entries:
            if layer not in layer_directions:
                raise InputError(f"{path}: guide of {name} on {layer}, which has no direction in the LEF files")
            if layer_directions[layer] == "horizontal":
                lengths[layer] += ((x1 - 1) // step - x0 // step) * step
            else:
                lengths[layer] += ((y1 - 1) // step - y0 // step) * step
        spans[name] = lengths
    return spans


def rerouted_nets(timed, spans, dbu, log):
    """Candidates of the untimed pass that the hook rerouted, checked against the count in its log line."""
    rerouted = set()
    for name, by_layer in timed.items():
        on_guides = sum(min(round(value * dbu), spans.get(name, {}).get(layer, 0)) for layer, value in by_layer.items())
        total = sum(round(value * dbu) for value in by_layer.values())
        if total == 0 or on_guides < GUIDE_SHARE * total:
            rerouted.add(name)
    if not Path(log).is_file():
        raise InputError(f"missing detailed-route log {log}")
    found = re.search(r"FLW-0931\] detailed route: (\d+) of (\d+) long nets", Path(log).read_text())
    if found is None:
        raise InputError(f"{log}: no FLW-0931 line with the count of rerouted nets")
    if (int(found.group(1)), int(found.group(2))) != (len(rerouted), len(timed)):
        raise InputError(f"{log}: the hook rerouted {found.group(1)} of {found.group(2)} candidates, "
                         f"the guides and timed lengths give {len(rerouted)} of {len(timed)}")
    return rerouted


def eco_changed(before_path, final, record):
    """Nets whose extraction the ECO changed or added, checked against the ECO's record."""
    if not Path(record).is_file():
        raise InputError(f"missing ECO record {record}")
    text = Path(record).read_text()
    if not re.search(r"^before: ", text, re.M):
        raise InputError(f"{record}: no 'before:' line")
    before = net_capacitance(before_path)
    changed = {name for name, value in final.items() if abs(value - before.get(name, 0.0)) > 1e-6 * value}
    repaired = not re.search(r"^before: nothing$", text, re.M)
    if changed and not repaired:
        raise InputError(f"{record}: the ECO repaired nothing, but {len(changed)} nets changed after {before_path}")
    return changed


def length_class(length):
    return [label for low, label in LENGTH_BINS if length >= low][-1]


def net_classes(name, length, error, wire, rerouted, changed, clocks, spans, dbu):
    layers, regions = wire
    routed = sum(layers.values())
    main_layer = max(layers, key=layers.get) if routed else "none"
    on_guides = sum(min(value, spans.get(name, {}).get(layer, 0) / dbu) for layer, value in layers.items())
    share = on_guides / routed if routed else 0.0
    return {
        "estimate": "over" if error > 0 else "under",
        "main layer": f"mostly {main_layer}",
        "on the guides' layers": "80% and over" if share >= 0.8 else "50 to 80%" if share >= 0.5 else "under 50%",
        "routed length": length_class(length),
        "region": max(regions, key=regions.get) if routed else "rest",
        "clock net": "clock" if name in clocks else "signal",
        "ECO": "changed by the ECO" if name in changed else "not changed",
        "untimed pass": "rerouted untimed" if name in rerouted else "timed route only",
    }


def classify(args, long_nets, errors, lengths, extraction):
    """Counts of the nets over the length and of those outside the band, by class."""
    blocks, directions = read_lefs(args.lef)
    dbu, box, macros, wires, clocks = read_def(args.def_file, blocks)
    region = region_finder(box, macros)
    spans = read_guide_spans(args.guides, directions)
    rerouted = rerouted_nets(read_timed_lengths(args.timed_lengths), spans, dbu, args.route_log)
    changed = eco_changed(args.eco_before, extraction, args.eco_record)
    missing = [name for name in long_nets if name not in wires or not wires[name]]
    if missing:
        raise InputError(f"{args.def_file}: {len(missing)} routed nets over the length have no wire, {missing[0]} first")

    table = {}
    rows = []
    for name in long_nets:
        error = errors.get(name)
        outside = error is None or abs(error) > args.band
        classes = net_classes(name, lengths[name], error if error is not None else 0.0,
                              wire_by_region(wires[name], region), rerouted, changed, clocks, spans, dbu)
        if error is None:
            classes["estimate"] = "no estimate"
        for kind, label in classes.items():
            entry = table.setdefault(kind, {}).setdefault(label, [0, 0, 0, 0])
            entry[0] += 1
            if outside:
                entry[1] += 1
                if classes["estimate"] != "no estimate":
                    entry[2 if classes["estimate"] == "over" else 3] += 1
        rows.append([name, f"{lengths[name]:.1f}", "" if error is None else f"{100 * error:.1f}", int(outside)]
                    + list(classes.values()))
    if args.net_classes:
        with open(args.net_classes, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["net", "routed_um", "error_pct", "outside"] + [key.replace(" ", "_") for key in classes])
            writer.writerows(rows)
    return table, len(rerouted), len(changed)


def print_classes(table, outside_total):
    print("nets by class: nets, outside the band, over-estimated, under-estimated, share of the misses")
    for kind, labels in table.items():
        if kind == "estimate":
            continue
        print(f"  {kind}")
        for label, (nets, outside, over, under) in sorted(labels.items(), key=lambda item: -item[1][1]):
            share = 100 * outside / outside_total if outside_total else 0.0
            print(f"    {label:24s} {nets:6d} {outside:5d} {over:5d} {under:5d} {share:5.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="SPEF of the global-route estimate")
    parser.add_argument("--extraction", required=True, help="SPEF of the extraction of the routed block")
    parser.add_argument("--lengths", required=True, help="wire length report of the detailed route")
    parser.add_argument("--min-length", type=float, default=100.0, help="um")
    parser.add_argument("--mean-limit", type=float, default=0.10)
    parser.add_argument("--band", type=float, default=0.20)
    parser.add_argument("--share", type=float, default=0.95)
    parser.add_argument("--run", required=True, help="name of the run, for the record")
    parser.add_argument("--record", help="CSV that gets one row of figures")
    parser.add_argument("--worst", type=int, default=10, help="worst nets to list")
    parser.add_argument("--classes", action="store_true", help="count the nets outside the band by class")
    parser.add_argument("--def", dest="def_file", help="final DEF, for --classes")
    parser.add_argument("--lef", nargs="+", default=[], help="technology LEF and the macros' LEF, for --classes")
    parser.add_argument("--guides", help="global-route guides, for --classes")
    parser.add_argument("--timed-lengths", help="the detailed-route hook's lengths of its candidates, for --classes")
    parser.add_argument("--route-log", help="log of the detailed route, for --classes")
    parser.add_argument("--eco-before", help="extraction before the ECO at the corner of --extraction, for --classes")
    parser.add_argument("--eco-record", help="the ECO's record (6_eco.txt), for --classes")
    parser.add_argument("--net-classes", help="CSV that gets one row of classes for each net, with --classes")
    args = parser.parse_args()

    needed = ["def_file", "guides", "timed_lengths", "route_log", "eco_before", "eco_record"]
    if args.classes and (not args.lef or not all(getattr(args, name) for name in needed)):
        parser.error("--classes needs --def, --lef, --guides, --timed-lengths, --route-log, --eco-before and --eco-record")

    try:
        estimate = net_capacitance(args.estimate)
        extraction = net_capacitance(args.extraction)
        lengths = routed_lengths(args.lengths)
    except InputError as error:
        print(f"rc_correlation: {error}", file=sys.stderr)
        return 2

    long_nets = sorted(name for name, length in lengths.items() if length > args.min_length)
    unextracted = [name for name in long_nets if extraction.get(name, 0.0) <= 0.0]
    if unextracted:
        print(f"rc_correlation: {len(unextracted)} routed nets over {args.min_length:g} um have no extracted "
              f"capacitance, {unextracted[0]} first", file=sys.stderr)
        return 2
    if not long_nets:
        print(f"rc_correlation: no net is routed longer than {args.min_length:g} um", file=sys.stderr)
        return 2

    # a net added after global route (an ECO buffer's) has no estimate, and counts as outside the band
    unestimated = [name for name in long_nets if name not in estimate]
    compared = [name for name in long_nets if name in estimate]
    if not compared:
        print("rc_correlation: no routed net over the length has an estimate", file=sys.stderr)
        return 2

    errors = {name: estimate[name] / extraction[name] - 1.0 for name in compared}
    mean_error = statistics.fmean(errors.values())
    within = sum(1 for error in errors.values() if abs(error) <= args.band) / len(long_nets)
    total_error = sum(estimate[name] for name in compared) / sum(extraction[name] for name in compared) - 1.0
    mean_ok = abs(mean_error) <= args.mean_limit
    share_ok = within >= args.share

    print(f"nets over {args.min_length:g} um: {len(long_nets)}, compared {len(compared)}, "
          f"without an estimate {len(unestimated)}")
    for name in unestimated[:args.worst]:
        print(f"  no estimate: {name}")
    print(f"mean error of the estimate: {100 * mean_error:+.1f}% (limit {100 * args.mean_limit:.0f}%) "
          f"{'met' if mean_ok else 'MISSED'}")
    print(f"nets within {100 * args.band:.0f}%: {100 * within:.1f}% (at least {100 * args.share:.0f}%) "
          f"{'met' if share_ok else 'MISSED'}")
    print(f"total capacitance of these nets, estimate over extraction: {100 * total_error:+.1f}%")
    print("worst nets: error, estimate pF, extraction pF, routed um")
    for name in sorted(compared, key=lambda n: -abs(errors[n]))[:args.worst]:
        print(f"  {100 * errors[name]:+7.1f}% {estimate[name]:.5f} {extraction[name]:.5f} {lengths[name]:8.1f} {name}")

    if args.classes:
        try:
            table, rerouted, changed = classify(args, long_nets, errors, lengths, extraction)
        except InputError as error:
            print(f"rc_correlation: {error}", file=sys.stderr)
            return 2
        outside = sum(1 for name in long_nets if name not in errors or abs(errors[name]) > args.band)
        print(f"classes: {outside} nets outside the band; {rerouted} nets rerouted untimed, "
              f"{changed} changed by the ECO")
        print_classes(table, outside)

    if args.record:
        record = Path(args.record)
        fresh = not record.exists()
        with open(record, "a", newline="") as file:
            writer = csv.writer(file)
            if fresh:
                writer.writerow(["run", "nets", "mean_error_pct", "within_band_pct", "total_error_pct", "verdict"])
            writer.writerow([args.run, len(long_nets), f"{100 * mean_error:.1f}", f"{100 * within:.1f}",
                             f"{100 * total_error:.1f}", "met" if mean_ok and share_ok else "missed"])
    return 0 if mean_ok and share_ok else 1


if __name__ == "__main__":
    sys.exit(main())
