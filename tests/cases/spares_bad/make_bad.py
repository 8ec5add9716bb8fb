#!/usr/bin/env python3
"""Writes a bad copy of a placed DEF and its spare plan, on which the spare checks must fail."""

import argparse
import re
import sys
from pathlib import Path

PREFIX = "spare_"


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;\n(.*?)^END\s+{name}", text, re.S | re.M)
    if not found:
        sys.exit(f"make_bad: no {name} section")
    return found


def untied(text, plan):
    """The spare flop of the first group loses its reset tie."""
    cells = [line.split() for line in plan.splitlines() if line.startswith("cell ")]
    flop = next(fields[1] for fields in cells if fields[2] == "sg13g2_dfrbp_1")
    pin = f"( {flop} RESET_B )"
    if text.count(pin) != 1:
        sys.exit(f"make_bad: {pin} is not in the nets exactly once")
    return text.replace(pin, "", 1), plan, f"{flop}/RESET_B disconnected"


def renamed(text, plan):
    """The first logic scan flop takes the spare prefix, keeping its clock, data and chain."""
    components = section(text, "COMPONENTS").group(1)
    name = re.search(r"^\s*-\s+(\S+)\s+sg13g2_sdfrbpq_1\s", components, re.M).group(1)
    pattern = re.compile(rf"(?<=[(-] ){re.escape(name)}(?= )")
    text, count = pattern.subn(PREFIX + name, text)
    if count < 3:
        sys.exit(f"make_bad: {name} found {count} times")
    return text, plan, f"{name} renamed {PREFIX}{name} ({count} places)"


def thinned(text, plan):
    """Every second lattice group leaves the plan and the layout."""
    groups = [line.split() for line in plan.splitlines() if line.startswith("group ")]
    dropped = {fields[1] for fields in [g for g in groups if g[6] == "lattice"][::2]}
    lines = [line for line in plan.splitlines()
             if not (line.startswith(("group ", "cell ")) and (line.split()[1] in dropped or line.split()[3] in dropped))]
    cells = {line.split()[1] for line in plan.splitlines() if line.startswith("cell ") and line.split()[3] in dropped}
    found = section(text, "COMPONENTS")
    kept = [s for s in found.group(1).split(";\n")
            if s.strip() and re.match(r"\s*-\s+(\S+)", s).group(1) not in cells]
    body = ";\n".join(kept) + ";\n"
    text = text[:found.start()] + f"COMPONENTS {len(kept)} ;\n" + body + text[found.end(1):]
    return text, "\n".join(lines) + "\n", f"{len(dropped)} of {len(groups)} groups and their {len(cells)} cells taken out"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--case", choices=["untied", "renamed", "thinned"], required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    plan = Path(args.plan).read_text()
    text, plan, summary = {"untied": untied, "renamed": renamed, "thinned": thinned}[args.case](text, plan)
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / "placed.def").write_text(text)
    (output / "spares.txt").write_text(plan)
    print(f"{args.case}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
