#!/usr/bin/env python3
"""The hand-off views as their readers took them, against sign-off and against the flat block."""

import argparse
import filecmp
import json
import re
import sys
from pathlib import Path

from readers import (InputError, def_components, lef_macros, lef_pins, netlist_nets, pin_antennas, spef_summary,
                     supply_pins, verilog_module)

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
SUPPLIES = {"POWER": "VDD", "GROUND": "VSS"}
COMPARED = ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR")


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


def signoff_figure(report, kind, mode, corner):
    figures = report.get("figures", {})
    found = [value for name, value in figures.items() if re.fullmatch(rf"{kind}_slack_{mode}_{corner}_\w+_ns", name)]
    if len(found) != 1:
        raise InputError(f"sign-off report has {len(found)} figures {kind}_slack_{mode}_{corner}_*")
    return found[0]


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


# each pin's antenna statements in the abstract against the layout tool's figures of the port's net
def antenna_misses(path, lef, area_tolerance, ratio_tolerance):
    misses = []
    macro = lef_macros(lef).get("takahe_mtt")
    if macro is None:
        raise InputError(f"{lef} has no macro takahe_mtt")
    pins = lef_pins(macro)
    found = [words for words in lines(path) if words[0] == "antenna"]
    if not found:
        raise InputError(f"{path}: no antenna figures")
    counts = {"gate": 0, "diff": 0, "ratios": 0}
    largest = {}
    for words in found:
        name, figures = words[1], dict(zip(words[3::2], words[4::2]))
        if name not in pins:
            misses.append(f"port {name} has no pin in the abstract")
            continue
        stated = pin_antennas(pins[name])
        for keyword, values in stated.items():
            if keyword in COMPARED and len(values) != 1:
                misses.append(f"{name}: {len(values)} statements {keyword}")
        for keyword, key in (("ANTENNAGATEAREA", "gate"), ("ANTENNADIFFAREA", "diff")):
            layout = float(figures[key])
            abstract = stated.get(keyword, [(0.0, None)])[0][0]
            if (keyword in stated) != (layout > 0) or abs(abstract - layout) > area_tolerance:
                misses.append(f"{name}: {keyword} {abstract:.6f} um2 in the abstract, {layout:.6f} um2 in the layout")
            counts[key] += keyword in stated
        # the checker counts the pin's own shape with the block's wire, so its area and side-area ratios may
        # stand above the abstract's by up to that shape's share of the gate area
        gate = float(figures["gate"])
        for keyword, key, pin in (("ANTENNAMAXAREACAR", "area", "pin_area"), ("ANTENNAMAXSIDEAREACAR", "side", "pin_side"),
                                  ("ANTENNAMAXCUTCAR", "cut", None)):
            if (keyword in stated) != (figures[key] != "-"):
                misses.append(f"{name}: {keyword} {'in the abstract only' if keyword in stated else 'missing'}, "
                              f"the checker gives {figures[key]}")
                continue
            if keyword not in stated:
                continue
            abstract, checker = stated[keyword][0][0], float(figures[key])
            share = float(figures[pin]) / gate if pin else 0.0
            difference = checker - abstract
            if difference < -ratio_tolerance or difference > share + ratio_tolerance:
                misses.append(f"{name}: {keyword} {abstract:.2f} in the abstract, the checker gives {checker:.2f}"
                              f"{f' (with {share:.2f} of the pin shape)' if pin else ''}")
            counts["ratios"] += 1
            if abs(difference) > abs(largest.get(key, (0.0,))[0]):
                largest[key] = (difference, name, abstract, checker, share)
    return misses, len(found), counts, largest


# each SPEF is sign-off's file of its corner, of this design and of the netlist's nets
def parasitics_misses(views, run, corners, netlist):
    misses, rows = [], []
    ports, wires, assigns, _ = netlist
    nets = netlist_nets(ports, wires, assigns)
    for corner in corners:
        view = views / f"takahe_mtt_{corner}.spef"
        signed = sorted((run / "parasitics").glob(f"{corner}_*.spef"))
        if len(signed) != 1:
            raise InputError(f"{run / 'parasitics'} holds {len(signed)} SPEF files of corner {corner}, not one")
        design, unit, annotated, capacitance = spef_summary(view)
        same = filecmp.cmp(view, signed[0], shallow=False)
        if not same:
            misses.append(f"{corner}: {view.name} differs from sign-off's {signed[0]}")
        if design != "takahe_mtt":
            misses.append(f"{corner}: {view.name} is of design {design}")
        stray = sorted(annotated - nets)
        if stray:
            misses.append(f"{corner}: {len(stray)} nets of {view.name} are not in the netlist ({' '.join(stray[:3])})")
        rows.append((corner, signed[0].name, unit, len(annotated), len(nets - annotated), capacitance, same))
    return misses, rows


# each mode's clocks in the plain SDC as sign-off read them from the constraints, at every corner
CLOCK = re.compile(r"^create_clock -name (\S+) -period (\S+)(?: -waveform \{([^}]*)\})? (.*)$", re.M)


def clocks(path):
    found = {name: (float(period), tuple(float(edge) for edge in (waveform or "").split()), source.strip())
             for name, period, waveform, source in CLOCK.findall(path.read_text())}
    if not found:
        raise InputError(f"{path}: no clocks")
    return found


def clock_misses(views, run, modes):
    misses, count = [], 0
    for mode in modes:
        handed = clocks(views / f"takahe_mtt_{mode}.sdc")
        read = sorted((run / "timing" / mode).glob("*/effective.sdc"))
        if not read:
            raise InputError(f"{run / 'timing' / mode} holds no constraints as sign-off read them")
        for effective in read:
            signed = clocks(effective)
            count += 1
            for name in sorted(set(handed) | set(signed)):
                if handed.get(name) != signed.get(name):
                    misses.append(f"{mode}: clock {name} is {handed.get(name)} in the hand-off SDC, "
                                  f"{signed.get(name)} as sign-off read it at {effective.parent.name}")
    return misses, count


# the supply netlist: every supply pin on VDD or VSS, and the instances of the layout and of the signal netlist
def supply_misses(views, lefs, components, fill_cells, netlist):
    misses = []
    ports, _, _, supplied = verilog_module(views / "takahe_mtt_pg.v")
    signal = netlist[3]
    pins = supply_pins(lefs)
    if {name: ports.get(name) for name in SUPPLIES.values()} != {name: "inout" for name in SUPPLIES.values()}:
        misses.append("the supply netlist has no inout ports VDD and VSS")

    connected = 0
    for name, (master, connections) in sorted(supplied.items()):
        if master not in pins:
            misses.append(f"{name}: master {master} is in no LEF")
            continue
        for pin, use in sorted(pins[master].items()):
            net = connections.get(pin)
            if net != SUPPLIES[use]:
                misses.append(f"{name} ({master}): supply pin {pin} on {net or 'nothing'}, not {SUPPLIES[use]}")
            else:
                connected += 1
        for pin, net in connections.items():
            if pin not in pins[master] and net in SUPPLIES.values():
                misses.append(f"{name} ({master}): signal pin {pin} on {net}")

    # the same instances as the layout, and the signal netlist's less the fill cells, on the same signal nets
    masters = {name: master for name, (master, _) in supplied.items()}
    for name in sorted(set(components) ^ set(masters)):
        where = "the layout" if name in components else "the supply netlist"
        misses.append(f"instance {name} only in {where}")
    for name in sorted(set(components) & set(masters)):
        if components[name] != masters[name]:
            misses.append(f"instance {name} is {masters[name]} in the supply netlist, {components[name]} in the layout")
    fill = {name for name, master in masters.items() if master in fill_cells}
    for name in sorted((set(masters) - fill) ^ set(signal)):
        where = "the signal netlist" if name in signal else "the supply netlist"
        misses.append(f"instance {name} only in {where}, fill cells aside")
    for name in sorted(set(signal) & set(masters)):
        master, connections = signal[name]
        if master != masters[name]:
            misses.append(f"instance {name} is {master} in the signal netlist, {masters[name]} in the supply netlist")
        signals = {pin: net for pin, net in supplied[name][1].items() if pin not in pins.get(master, {})}
        if connections != signals:
            misses.append(f"instance {name} is connected otherwise in the two netlists")
    return misses, len(supplied), len(fill), len(signal), connected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path, help="folder of the views, with the sessions' figures in readback/")
    parser.add_argument("--signoff", type=Path, required=True, help="folder of the sign-off run: report.json and parasitics/")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="the layout the views come from")
    parser.add_argument("--lefs", type=Path, nargs="+", required=True, help="technology and cell LEFs")
    parser.add_argument("--fill-cells", nargs="+", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--record-pct", type=float, required=True)
    parser.add_argument("--port-ns", type=float, required=True)
    parser.add_argument("--area-um2", type=float, required=True, help="tolerance of antenna gate and diffusion areas")
    parser.add_argument("--ratio", type=float, required=True, help="tolerance of antenna ratios")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--unclocked", nargs="*", default=[],
                        help="ports whose bound the models cannot carry, as PORT or MODE:PORT")
    args = parser.parse_args()

    tolerance = args.period * args.record_pct / 100
    args.figures = args.views / "readback"
    models = [model.split("_") for model in args.models]
    misses, rows = [], []
    try:
        report_path = args.signoff / "report.json"
        if not report_path.is_file():
            raise InputError(f"no sign-off report at {report_path}")
        report = json.loads(report_path.read_text())

        found, pins, obstructions, loaded = abstract_misses(args.figures / "abstract.txt", args.models)
        misses += found
        print(f"abstract: {pins} pins and {obstructions} obstruction shapes, placed with a neighbour in the notch")
        for reader in ("layout", "timer"):
            print(f"models in the {reader}: " + ", ".join(f"{model} ({count} pins, {area:.0f} um2)"
                                                           for (by, model), (count, area) in loaded.items() if by == reader))

        found, ports, counts, largest = antenna_misses(args.figures / "antenna.txt", args.views / "takahe_mtt.lef",
                                                       args.area_um2, args.ratio)
        misses += found
        print(f"\nantenna figures of the abstract's {ports} signal pins against the layout (areas within "
              f"{args.area_um2:g} um2, ratios within {args.ratio:g} and the pin shape's share)")
        print(f"{counts['gate']} gate areas, {counts['diff']} diffusion areas and {counts['ratios']} largest ratios compared")
        for key, (difference, port, abstract, checker, share) in sorted(largest.items()):
            print(f"  largest {key} ratio difference: {port}, abstract {abstract:.2f}, checker {checker:.2f}, "
                  f"pin shape's share {share:.2f}")

        netlist = verilog_module(args.views / "takahe_mtt.v")
        found, spefs = parasitics_misses(args.views, args.signoff, ("slow", "typ", "fast"), netlist)
        misses += found
        print(f"\nparasitics against sign-off's of {args.signoff}")
        print(f"{'corner':8}{'sign-off file':24}{'C_UNIT':>8}{'nets':>8}{'without':>9}{'wire':>10}  identical")
        for corner, name, unit, annotated, bare, capacitance, same in spefs:
            print(f"{corner:8}{name:24}{unit:8g}{annotated:8}{bare:9}{capacitance:7.1f} pF  {'yes' if same else 'no'}")

        found, instances, fill, signal, connected = supply_misses(args.views, args.lefs, def_components(args.layout),
                                                                  set(args.fill_cells), netlist)
        misses += found
        print(f"\nsupply netlist: {instances} instances ({fill} fill cells) against the layout's components, "
              f"{signal} against the signal netlist, {connected} supply pins on VDD or VSS")

        found, count = clock_misses(args.views, args.signoff, sorted({mode for mode, _ in models}))
        misses += found
        print(f"\nclocks of the plain SDCs against {count} sets of constraints as sign-off read them")

        print(f"\nflat netlist, SPEF and SDC against sign-off (tolerance {tolerance:.3f} ns)")
        print(f"{'mode':7}{'corner':8}{'check':8}{'read back':>12}{'sign-off':>12}{'difference':>12}")
        flat = {}
        for mode, corner in models:
            worst, ports, unannotated = slacks(args.figures / f"flat_{mode}_{corner}.txt")
            flat[(mode, corner)] = ports
            if unannotated is None:
                raise InputError(f"flat_{mode}_{corner}.txt has no count of drivers without parasitics")
            if unannotated:
                misses.append(f"{mode} {corner}: {unannotated} loaded drivers have no parasitics")
            for kind in ("setup", "hold"):
                signed = signoff_figure(report, kind, mode, corner)
                difference = worst[kind] - signed
                print(f"{mode:7}{corner:8}{kind:8}{worst[kind]:12.4f}{signed:12.4f}{difference:+12.4f}")
                if abs(difference) > tolerance:
                    misses.append(f"{mode} {corner} {kind}: {worst[kind]:.4f} ns against sign-off's {signed:.4f} ns")

        print(f"\nport slacks of each model in a wrapper against the flat block (tolerance {args.port_ns:.3f} ns)")
        for mode, corner in models:
            _, model, _ = slacks(args.figures / f"model_{mode}_{corner}.txt")
            ports = flat[(mode, corner)]
            compared = []
            for key in sorted(set(ports) | set(model)):
                port, side = key
                if port in args.unclocked or f"{mode}:{port}" in args.unclocked:
                    if key in ports or key in model:
                        rows.append(f"{mode:7}{corner:8}{port:22}{side:7}{ports.get(key, float('nan')):10.4f}"
                                    f"{model.get(key, float('nan')):10.4f}  not compared")
                    continue
                if key not in model:
                    misses.append(f"{mode} {corner}: {port} has {side} slack {ports[key]:.4f} ns flat and none in the model")
                    continue
                if key not in ports:
                    misses.append(f"{mode} {corner}: {port} has {side} slack {model[key]:.4f} ns in the model and none flat")
                    continue
                difference = model[key] - ports[key]
                compared.append((abs(difference), difference, port, side, ports[key], model[key]))
                if abs(difference) > args.port_ns:
                    misses.append(f"{mode} {corner}: {port} {side} {model[key]:.4f} ns in the model, {ports[key]:.4f} ns flat")
            compared.sort(reverse=True)
            print(f"{mode} {corner}: {len(compared)} port slacks compared, "
                  f"{sum(1 for row in compared if row[0] <= 0.010)} within 10 ps, largest differences:")
            for _, difference, port, side, flat_slack, model_slack in compared[:3]:
                print(f"  {port:22}{side:7}flat {flat_slack:8.4f}  model {model_slack:8.4f}  {difference:+.4f}")
        if rows:
            print("ports whose bound the model cannot carry:")
            print("\n".join(f"  {row}" for row in rows))
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"readback: {error}", file=sys.stderr)
        return 2

    (args.figures / "misses.txt").write_text("".join(f"{miss}\n" for miss in misses))
    if misses:
        print(f"\nFAIL: {len(misses)} read-back differences out of tolerance")
        print("\n".join(f"  {miss}" for miss in misses[:40]))
        return 1
    print("\nPASS: every view read back within its tolerance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
