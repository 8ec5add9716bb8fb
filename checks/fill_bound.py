#!/usr/bin/env python3
"""Bound of metal fill on timing: sign-off's worst slacks less the loss that grounded fill brings."""

import argparse
import json
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SCALES = {"slow": 1.12, "fast": 0.88}
MODES = ("func", "shift")
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
EXTRACTORS = {"signoff": "sign-off's extractor", "layout": "the layout tool's extractor"}
SHOWN_PATHS = 5


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def spef_capacitance(path, wanted=()):
    """Total wire capacitance of a SPEF file, and that of the wanted nets, in pF."""
    if not path.is_file():
        raise InputError(f"missing SPEF {path}")
    names = {}
    unit = None
    total = 0.0
    nets = {}
    count = 0
    in_map = False
    with open(path) as spef:
        for number, line in enumerate(spef, start=1):
            if not line.startswith("*"):
                continue
            words = line.split()
            if words[0] == "*C_UNIT":
                if len(words) != 3 or words[2].upper() != "PF":
                    raise InputError(f"{path}:{number}: unknown capacitance unit '{line.strip()}'")
                unit = float(words[1])
            elif words[0] == "*NAME_MAP":
                in_map = True
            elif words[0] == "*D_NET":
                in_map = False
                if len(words) != 3:
                    raise InputError(f"{path}:{number}: unreadable net line '{line.strip()}'")
                key = words[1]
                name = plain(names.get(key[1:], key) if key.startswith("*") else key)
                value = float(words[2])
                total += value
                count += 1
                if name in wanted:
                    nets[name] = value
            elif in_map and len(words) == 2:
                names[words[0][1:]] = words[1]
    if unit is None:
        raise InputError(f"{path}: no *C_UNIT line")
    if not count:
        raise InputError(f"{path}: no *D_NET section")
    missing = set(wanted) - set(nets)
    if missing:
        raise InputError(f"{path}: no parasitics for {len(missing)} nets, {sorted(missing)[0]} among them")
    return total * unit, {name: value * unit for name, value in nets.items()}


def read_fills(path):
    if not path.is_file():
        raise InputError(f"missing {path}")
    fills = {"counts": {}}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split()
        if len(words) == 2 and words[0] in ("source", "rules", "grounded"):
            fills[words[0]] = words[1]
        elif len(words) == 3 and words[0] == "fill":
            fills["counts"][words[1]] = int(words[2])
        else:
            raise InputError(f"{path}:{number}: unparsed line '{line}'")
    if not fills["counts"] or "grounded" not in fills or "source" not in fills:
        raise InputError(f"{path}: no fill counts")
    if int(fills["grounded"]) != sum(fills["counts"].values()):
        raise InputError(f"{path}: {fills['grounded']} shapes grounded of {sum(fills['counts'].values())}")
    return fills


def read_timing(path):
    """Worst slacks, every endpoint's slack by check, and the matcher's Metal5 paths of one session."""
    if not path.is_file():
        raise InputError(f"missing timing figures {path}")
    timing = {"worst": {}, "ends": {"setup": {}, "hold": {}}, "matcher": {"setup": [], "hold": []}, "nets": []}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split()
        try:
            if words[0] == "worst" and len(words) == 3:
                timing["worst"][words[1]] = float(words[2])
            elif words[0] == "end" and len(words) == 5 and words[1] in timing["ends"]:
                timing["ends"][words[1]][words[3]] = (words[2], float(words[4]))
            elif words[0] == "matcher_nets":
                timing["nets"] = words[2:]
                if len(timing["nets"]) != int(words[1]):
                    raise ValueError
            elif words[0] == "matcher" and len(words) == 5 and words[1] in timing["matcher"]:
                timing["matcher"][words[1]].append((float(words[2]), words[3], words[4]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise InputError(f"{path}:{number}: unparsed line '{line}'") from None
    for check in ("setup", "hold"):
        if check not in timing["worst"] or not timing["ends"][check]:
            raise InputError(f"{path}: no {check} slacks")
        if not timing["matcher"][check]:
            raise InputError(f"{path}: no {check} path through the matcher's Metal5 nets")
    if not timing["nets"]:
        raise InputError(f"{path}: no matcher nets")
    return timing


def signoff_slacks(args):
    """Sign-off's worst slack by check, corner and mode, from its report or as given."""
    slacks = {}
    if args.signoff:
        path = Path(args.signoff)
        try:
            figures = json.loads(path.read_text())["figures"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise InputError(f"sign-off report {path} unreadable: {error}") from None
        source = f"sign-off report {path}"
    else:
        figures = {}
        for given in args.slacks:
            key, _, value = given.partition("=")
            try:
                figures[key] = float(value)
            except ValueError:
                raise InputError(f"unreadable slack '{given}'") from None
        source = f"the figures of run {args.slacks_run}"
    for check in ("setup", "hold"):
        for corner, name in CORNERS.items():
            for mode in MODES:
                key = f"{check}_slack_{mode}_{name}_ns"
                if key in figures:
                    if not isinstance(figures[key], (int, float)):
                        raise InputError(f"{source}: {key} is not a number")
                    slacks[(check, corner, mode)] = float(figures[key])
    if ("setup", "slow", "func") not in slacks or ("hold", "fast", "func") not in slacks:
        raise InputError(f"{source}: no func setup slack at the slow corner or hold slack at the fast corner")
    return slacks, source


def by_clock(ends):
    worst = {}
    for clock, slack in ends.values():
        worst[clock] = min(slack, worst.get(clock, slack))
    return worst


def judged_order(key):
    check, corner, mode = key
    return ((check, corner) not in (("setup", "slow"), ("hold", "fast")), MODES.index(mode), check != "setup")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the fill bound's build folder")
    parser.add_argument("--signoff", help="sign-off's report.json")
    parser.add_argument("--slacks", nargs="*", default=[], help="KEY=NS in the report's figure names, without a report")
    parser.add_argument("--slacks-run", default="", help="the run that the given slacks come from")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--out", required=True, help="figures file")
    args = parser.parse_args()
    if bool(args.signoff) == bool(args.slacks) or (args.slacks and not args.slacks_run):
        print("fill_bound: give either --signoff or --slacks with --slacks-run", file=sys.stderr)
        return 2

    folder = Path(args.dir)
    lines = []
    try:
        fills = read_fills(folder / "fills.txt")
        slacks, slack_source = signoff_slacks(args)
        timing = {
            (variant, corner, mode): read_timing(folder / "timing" / f"{variant}_{corner}_{mode}.txt")
            for variant in ("filled", "grounded")
            for corner in CORNERS
            for mode in args.modes
        }
        matcher_nets = set(timing[("filled", "slow", args.modes[0])]["nets"])
        capacitance = {}
        matcher_capacitance = {}
        for extractor in EXTRACTORS:
            for variant in ("nofill", "filled", "grounded") + LAYERS:
                if variant in LAYERS and variant not in fills["counts"]:
                    continue
                spef = folder / "spef" / f"{extractor}_{variant}.spef"
                total, nets = spef_capacitance(spef, matcher_nets if extractor == "signoff" else ())
                capacitance[(extractor, variant)] = total
                if extractor == "signoff" and variant in ("filled", "grounded"):
                    matcher_capacitance[variant] = sum(nets.values())
    except InputError as error:
        print(f"fill_bound: {error}", file=sys.stderr)
        return 2

    scratch = fills["rules"] != "flow"
    rules = f"a scratch fill by {fills['rules']}" if scratch else "the flow's own fill"
    lines.append(f"Layout {fills['source']} with {rules}: "
                 + ", ".join(f"{layer} {count}" for layer, count in sorted(fills["counts"].items()))
                 + f" shapes, {fills['grounded']} grounded to VSS in the grounded copy.")
    lines.append("")

    # capacitance
    lines.append("Wire capacitance, pF: nominal, and scaled x1.12 (slow) and x0.88 (fast)")
    lines.append(f"{'extractor':<10} {'layout':<9} {'nominal':>9} {'slow':>9} {'fast':>9} {'change':>8}")
    for extractor in EXTRACTORS:
        for variant, against in (("nofill", None), ("filled", "nofill"), ("grounded", "filled")):
            total = capacitance[(extractor, variant)]
            change = f"{100 * (total / capacitance[(extractor, against)] - 1):+7.3f}%" if against else ""
            lines.append(f"{extractor:<10} {variant:<9} {total:9.3f} {total * SCALES['slow']:9.3f} "
                         f"{total * SCALES['fast']:9.3f} {change:>8}")
    lines.append("The change of the filled layout is against no fill, that of the grounded one against the filled.")
    lines.append("")
    lines.append("Fill of one layer grounded, the rest left on no net: change against the filled layout")
    lines.append(f"{'layer':<8} {'shapes':>7} " + " ".join(f"{extractor:>10}" for extractor in EXTRACTORS))
    for layer in LAYERS:
        if layer not in fills["counts"]:
            lines.append(f"{layer:<8} {0:>7} no fill")
            continue
        changes = [100 * (capacitance[(extractor, layer)] / capacitance[(extractor, 'filled')] - 1)
                   for extractor in EXTRACTORS]
        lines.append(f"{layer:<8} {fills['counts'][layer]:>7} " + " ".join(f"{change:+9.3f}%" for change in changes))
    lines.append("")

    # the bound holds only where the extractor sees the grounded fill at all
    unseen = [variant for variant in ("grounded",) + LAYERS
              if ("signoff", variant) in capacitance
              and capacitance[("signoff", variant)] <= capacitance[("signoff", "filled")]]
    floating = capacitance[("signoff", "filled")] - capacitance[("signoff", "nofill")]
    lines.append(f"Sign-off's extractor reads {floating * 1e3:+.3f} fF from the fill on no net, and "
                 f"{capacitance[('signoff', 'grounded')] - capacitance[('signoff', 'filled')]:+.3f} pF "
                 "from the same fill grounded.")
    if unseen:
        print("\n".join(lines))
        named = ", ".join("every layer" if variant == "grounded" else variant for variant in unseen)
        print(f"fill_bound: sign-off's extractor reads no more capacitance with the fill of {named} grounded, "
              "so there is no bound", file=sys.stderr)
        return 2
    lines.append(f"Matcher nets routed on Metal5: {len(matcher_nets)}, "
                 f"{matcher_capacitance['filled'] * 1e3:.2f} fF filled, {matcher_capacitance['grounded'] * 1e3:.2f} fF "
                 f"grounded ({100 * (matcher_capacitance['grounded'] / matcher_capacitance['filled'] - 1):+.2f}%), nominal.")
    lines.append("")

    # slack
    losses = {}
    lines.append("Worst slack, filled > grounded, ns (timed from sign-off's extraction)")
    lines.append(f"{'mode':<6} {'corner':<5} {'check':<6} {'clock':<9} {'filled':>8} {'grounded':>9} {'change':>8}")
    for mode in args.modes:
        for corner in CORNERS:
            before = timing[("filled", corner, mode)]
            after = timing[("grounded", corner, mode)]
            for check in ("setup", "hold"):
                ends_before = before["ends"][check]
                ends_after = after["ends"][check]
                if set(ends_before) != set(ends_after):
                    print(f"fill_bound: {mode} {corner} {check}: the two layouts time "
                          f"{len(ends_before)} and {len(ends_after)} endpoints", file=sys.stderr)
                    return 2
                worst_before = by_clock(ends_before)
                worst_after = by_clock(ends_after)
                for clock in sorted(worst_before):
                    lines.append(f"{mode:<6} {corner:<5} {check:<6} {clock:<9} {worst_before[clock]:+8.4f} "
                                 f"{worst_after[clock]:+9.4f} {worst_after[clock] - worst_before[clock]:+8.4f}")
                wns_before = min(slack for _, slack in ends_before.values())
                wns_after = min(slack for _, slack in ends_after.values())
                lines.append(f"{mode:<6} {corner:<5} {check:<6} {'all':<9} {wns_before:+8.4f} {wns_after:+9.4f} "
                             f"{wns_after - wns_before:+8.4f}")
                name, (_, slack) = max(ends_before.items(), key=lambda item: item[1][1] - ends_after[item[0]][1])
                loss = max(0.0, slack - ends_after[name][1])
                losses[(check, corner, mode)] = (loss, wns_before - wns_after, name)
    lines.append("")
    lines.append("Largest loss of any endpoint (the difference below), and of the worst slack, ns")
    for check, corner, mode in sorted(losses, key=judged_order):
        loss, wns_loss, name = losses[(check, corner, mode)]
        lines.append(f"{mode:<6} {corner:<5} {check:<6} {loss:.4f} {wns_loss:+.4f}  at {name}")
    lines.append("")

    # the matcher
    for check, corner in (("setup", "slow"), ("hold", "fast")):
        for mode in args.modes:
            before = timing[("filled", corner, mode)]["matcher"][check]
            after = {(start, end): slack for slack, start, end in timing[("grounded", corner, mode)]["matcher"][check]}
            lines.append(f"Matcher paths through Metal5 nets, {check} at the {corner} corner, {mode}: "
                         "filled > grounded, ns")
            for slack, start, end in sorted(before)[:SHOWN_PATHS]:
                shown = f"{after[(start, end)]:+.4f}" if (start, end) in after else "not among the worst 20"
                lines.append(f"  {slack:+.4f} > {shown}  {start} to {end}")
            lines.append("")

    # verdict
    lines.append(f"Sign-off slack less the difference, with sign-off's slacks from {slack_source}")
    failed = []
    for key in sorted(losses, key=judged_order):
        check, corner, mode = key
        if key not in slacks:
            lines.append(f"{mode:<6} {corner:<5} {check:<6} not judged: no sign-off figure")
            continue
        margin = slacks[key] - losses[key][0]
        state = "holds" if margin >= 0 else "FAILS"
        lines.append(f"{mode:<6} {corner:<5} {check:<6} {slacks[key]:+.4f} - {losses[key][0]:.4f} = {margin:+.4f}  {state}")
        if margin < 0:
            failed.append(f"{check} {mode} {corner}")
    verdict = (f"FILL BOUND FAIL: {', '.join(failed)} below 0 with grounded fill" if failed
               else "FILL BOUND PASS: every judged slack stays at or above 0 with grounded fill")
    lines.append("")
    if scratch:
        lines.append(f"Note that the layout holds no fill of its own, so this bound is on a scratch fill by {fills['rules']}.")
    lines.append(verdict)

    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
