#!/usr/bin/env python3
"""The hand-off views as their readers took them, against sign-off and against the flat block."""

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")


class InputError(Exception):
    pass


def lines(path):
    if not path.is_file():
        raise InputError(f"no figures in {path}: the session did not run")
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


def slacks(path):
    """(worst setup and hold, {(port, side): slack}, loaded drivers without parasitics) of one session."""
    worst, ports, loaded = {}, {}, None
    for words in lines(path):
        if words[0] == "worst":
            worst[words[1]] = float(words[2])
        elif words[0] == "port":
            ports[(words[1], words[2])] = float(words[3])
        elif words[0] == "unannotated_drivers":
            loaded = int(words[3])
        elif words[0] != "reference":
            raise InputError(f"{path}: unknown line {' '.join(words)}")
    if set(worst) != {"setup", "hold"} or not ports:
        raise InputError(f"{path}: no worst slacks or no ports")
    return worst, ports, loaded


def signoff_capacitance(report, corner):
    figures = report.get("figures", {})
    found = [value for name, value in figures.items() if re.fullmatch(rf"wire_capacitance_{corner}_\w+_pf", name)]
    if len(found) != 1:
        raise InputError(f"sign-off report has {len(found)} figures wire_capacitance_{corner}_*")
    return found[0]


def signoff_figure(report, kind, corner):
    figures = report.get("figures", {})
    found = [value for name, value in figures.items() if re.fullmatch(rf"{kind}_slack_func_{corner}_\w+_ns", name)]
    if len(found) != 1:
        raise InputError(f"sign-off report has {len(found)} figures {kind}_slack_func_{corner}_*")
    return found[0]


def wire_capacitance(spef):
    """Sum of the nets' total capacitance in pF, in the file's own unit."""
    if not spef.is_file():
        raise InputError(f"no parasitics at {spef}")
    unit, total = None, 0.0
    with spef.open() as text:
        for line in text:
            if line.startswith("*D_NET"):
                total += float(line.split()[2])
            elif line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
    if unit is None:
        raise InputError(f"{spef} has no C_UNIT")
    return total * unit


def overlap(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def abstract_misses(path, models):
    misses = []
    found = lines(path)
    values = {words[0]: words[1:] for words in found}
    if values.get("master_class") != ["BLOCK"]:
        misses.append(f"the abstract's class is {values.get('master_class')}, not BLOCK")
    width, height = (float(value) for value in values["master_size"])
    x, y = (float(value) for value in values["placed"])
    notch = (x + width / 2, y + height / 2, x + width, y + height)
    outline = [(x, y, x + width, y + height / 2), (x, y + height / 2, x + width / 2, y + height)]

    pins = [words[1:] for words in found if words[0] == "pin"]
    supplies = {name: (kind, layers) for name, kind, *layers in pins if kind in ("POWER", "GROUND")}
    if supplies != {"VDD": ("POWER", ["TopMetal1"]), "VSS": ("GROUND", ["TopMetal1"])}:
        misses.append(f"supply pins are {supplies}, not VDD and VSS on TopMetal1")
    signals = {name for name, kind, *layers in pins if kind not in ("POWER", "GROUND")}

    obstructions = [(words[1], tuple(float(value) for value in words[2:6])) for words in found if words[0] == "obstruction"]
    overlap_area = sum((box[2] - box[0]) * (box[3] - box[1]) for layer, box in obstructions if layer == "OVERLAP")
    if abs(overlap_area - 0.75 * width * height) > 1:
        misses.append(f"the overlap shapes cover {overlap_area:.0f} um2, not the L's {0.75 * width * height:.0f} um2")
    for layer, box in obstructions:
        if layer not in LAYERS + ("OVERLAP",):
            misses.append(f"an obstruction on {layer}")
        if overlap(box, notch):
            misses.append(f"an obstruction on {layer} in the notch: {box}")
        if not any(overlap(box, part) for part in outline):
            misses.append(f"an obstruction on {layer} outside the L: {box}")
    for layer in LAYERS:
        if not any(name == layer for name, _ in obstructions):
            misses.append(f"no obstruction on {layer}")

    if values.get("check_placement", ["1"])[0] != "0":
        misses.append(f"the placement check fails with the neighbour in the notch: {' '.join(values.get('check_placement', []))}")

    loaded = {}
    for words in found + lines(path.with_name("models.txt")):
        if words[0] == "model":
            loaded[(words[1], words[2])] = (int(words[3]), float(words[4]))
    for reader in ("layout", "timer"):
        for model in models:
            count, area = loaded.get((reader, model), (0, 0.0))
            if count != len(signals):
                misses.append(f"the {reader} reads {count} pins of model {model}, the abstract has {len(signals)} signal pins")
            if abs(area - overlap_area) > 1:
                misses.append(f"the {reader} reads an area of {area:.0f} um2 in model {model}, not the L's")
    return misses, len(pins), len(obstructions), loaded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path, help="folder of the views, with the sessions' figures in readback/")
    parser.add_argument("--signoff", type=Path, required=True, help="report.json of sign-off's corners, parasitics and slack")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--record-pct", type=float, required=True)
    parser.add_argument("--port-ns", type=float, required=True)
    parser.add_argument("--capacitance-pct", type=float, required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--unclocked", nargs="*", default=[], help="ports whose bound the models cannot carry")
    args = parser.parse_args()

    tolerance = args.period * args.record_pct / 100
    args.figures = args.views / "readback"
    misses, rows = [], []
    try:
        report = json.loads(args.signoff.read_text()) if args.signoff.is_file() else None
        if report is None:
            raise InputError(f"no sign-off report at {args.signoff}")

        found, pins, obstructions, loaded = abstract_misses(args.figures / "abstract.txt", args.models)
        misses += found
        print(f"abstract: {pins} pins and {obstructions} obstruction shapes, placed with a neighbour in the notch")
        for reader in ("layout", "timer"):
            print(f"models in the {reader}: " + ", ".join(f"{model} ({count} pins, {area:.0f} um2)"
                                                           for (by, model), (count, area) in loaded.items() if by == reader))

        print(f"\nwire capacitance of each SPEF against sign-off's extraction (tolerance {args.capacitance_pct:g}%)")
        print(f"{'corner':8}{'read back':>12}{'sign-off':>12}{'difference':>12}")
        for corner in ("slow", "typ", "fast"):
            read = wire_capacitance(args.views / f"takahe_mtt_{corner}.spef")
            signed = signoff_capacitance(report, corner)
            difference = 100 * (read / signed - 1)
            print(f"{corner:8}{read:9.1f} pF{signed:9.1f} pF{difference:+11.1f}%")
            if abs(difference) > args.capacitance_pct:
                misses.append(f"{corner}: {read:.1f} pF of wire capacitance against sign-off's {signed:.1f} pF")

        print(f"\nflat netlist, SPEF and SDC of func against sign-off (tolerance {tolerance:.3f} ns)")
        print(f"{'corner':8}{'check':8}{'read back':>12}{'sign-off':>12}{'difference':>12}")
        flat = {}
        for corner in CORNERS:
            worst, ports, unannotated = slacks(args.figures / f"flat_{corner}.txt")
            flat[corner] = ports
            if unannotated is None:
                raise InputError(f"flat_{corner}.txt has no count of drivers without parasitics")
            if unannotated:
                misses.append(f"{corner}: {unannotated} loaded drivers have no parasitics")
            for kind in ("setup", "hold"):
                signed = signoff_figure(report, kind, corner)
                difference = worst[kind] - signed
                print(f"{corner:8}{kind:8}{worst[kind]:12.4f}{signed:12.4f}{difference:+12.4f}")
                if abs(difference) > tolerance:
                    misses.append(f"{corner} {kind}: {worst[kind]:.4f} ns against sign-off's {signed:.4f} ns")

        print(f"\nport slacks of the func model in a wrapper against the flat block (tolerance {args.port_ns:.3f} ns)")
        for corner in CORNERS:
            _, model, _ = slacks(args.figures / f"model_{corner}.txt")
            ports = flat[corner]
            compared = []
            for key in sorted(set(ports) | set(model)):
                port, side = key
                if port in args.unclocked:
                    if key in ports or key in model:
                        rows.append(f"{corner:8}{port:22}{side:7}{ports.get(key, float('nan')):10.4f}"
                                    f"{model.get(key, float('nan')):10.4f}  not compared")
                    continue
                if key not in model:
                    misses.append(f"{corner}: {port} has {side} slack {ports[key]:.4f} ns flat and none in the model")
                    continue
                if key not in ports:
                    misses.append(f"{corner}: {port} has {side} slack {model[key]:.4f} ns in the model and none flat")
                    continue
                difference = model[key] - ports[key]
                compared.append((abs(difference), difference, port, side, ports[key], model[key]))
                if abs(difference) > args.port_ns:
                    misses.append(f"{corner}: {port} {side} {model[key]:.4f} ns in the model, {ports[key]:.4f} ns flat")
            compared.sort(reverse=True)
            print(f"{corner}: {len(compared)} port slacks compared, largest differences:")
            for _, difference, port, side, flat_slack, model_slack in compared[:4]:
                print(f"  {port:22}{side:7}flat {flat_slack:8.4f}  model {model_slack:8.4f}  {difference:+.4f}")
        if rows:
            print("ports whose bound the model cannot carry:")
            print("\n".join(f"  {row}" for row in rows))
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"readback: {error}", file=sys.stderr)
        return 2

    if misses:
        print(f"\nFAIL: {len(misses)} figures out of tolerance")
        print("\n".join(f"  {miss}" for miss in misses[:40]))
        return 1
    print("\nPASS: every view read back within its tolerance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
