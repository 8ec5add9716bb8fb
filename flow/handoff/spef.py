#!/usr/bin/env python3
"""The parasitics that sign-off timed at each corner, checked against the layout of the hand-off."""

import argparse
import hashlib
import json
import shutil
import sys
from pathlib import Path

from readers import InputError, def_nets, spef_summary


def sha256(path):
    digest = hashlib.sha256()
    with Path(path).open("rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_spef(run, corner):
    """Sign-off's parasitics of one corner, named by the corner's supply and temperature."""
    found = sorted((run / "parasitics").glob(f"{corner}_*.spef"))
    if len(found) != 1:
        raise InputError(f"{run / 'parasitics'} holds {len(found)} SPEF files of corner {corner}, not one: "
                         "run the sign-off command's timing checks into this folder first")
    return found[0]


def check_layout(run, layout):
    """Sign-off timed this DEF: its report names a DEF with the same digest."""
    report = run / "report.json"
    if not report.is_file():
        raise InputError(f"no sign-off report at {report}")
    inputs = json.loads(report.read_text()).get("inputs", {})
    timed = {name: digest for name, digest in inputs.items() if name.endswith(".def")}
    if len(timed) != 1:
        raise InputError(f"{report} names {len(timed)} DEF inputs, not one")
    (name, digest), = timed.items()
    if digest != sha256(layout):
        raise InputError(f"sign-off run {run} timed another layout: its DEF {name} differs from {layout}")


def compare_nets(path, found, expected, kind):
    if found != expected:
        missing, extra = sorted(expected - found), sorted(found - expected)
        raise InputError(f"{path} is of another layout: {len(missing)} of the layout's {len(expected)} {kind} "
                         f"missing ({' '.join(missing[:3])}), {len(extra)} not in it ({' '.join(extra[:3])})")


# the nets with parasitics are exactly the routed ones; the SRAMs' unused outputs have no wire
def check_spef(path, design, nets):
    found_design, unit, annotated, capacitance = spef_summary(path)
    if found_design != design:
        raise InputError(f"{path} is of design {found_design}, not {design}")
    compare_nets(path, annotated, {net for net, routed in nets.items() if routed}, "routed nets")
    return unit, len(annotated), capacitance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, required=True, help="folder of the sign-off run")
    parser.add_argument("--def", dest="layout", type=Path, required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True, help="folder for DESIGN_CORNER.spef")
    args = parser.parse_args()

    try:
        check_layout(args.signoff, args.layout)
        nets = def_nets(args.layout)
        for corner in args.corners:
            source = signoff_spef(args.signoff, corner)
            unit, annotated, capacitance = check_spef(source, args.design, nets)
            target = args.out / f"{args.design}_{corner}.spef"
            shutil.copyfile(source, target)
            print(f"{target.name}: {source}, {annotated} of {len(nets)} nets, C_UNIT {unit:g} PF, "
                  f"{capacitance:.1f} pF of wire")
    except (InputError, OSError, ValueError) as error:
        print(f"spef: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
