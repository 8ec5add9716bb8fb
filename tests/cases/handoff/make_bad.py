#!/usr/bin/env python3
"""A copy of the hand-off views with one of them broken, for the read-back to fail on."""

import argparse
import re
import shutil
import sys
from pathlib import Path


def group_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


# the slow view with the fast corner's parasitics, as sign-off extracted them
def spef(good, bad):
    (bad / "takahe_mtt_slow.spef").symlink_to((good / "takahe_mtt_fast.spef").resolve())
    return "takahe_mtt_slow.spef", "the fast corner's parasitics"


# the slow parasitics of a layout without one of the routed nets
def spef_layout(good, bad, net="hc_hub_addr[0]"):
    text = (good / "takahe_mtt_slow.spef").read_text()
    index = re.search(rf"^\*(\d+) {re.escape(net)}$", text, re.M)
    if not index:
        raise ValueError(f"{net} is not in the name map")
    start = re.search(rf"^\*D_NET \*{index[1]} ", text, re.M).start()
    stop = text.index("*END\n", start) + len("*END\n")
    (bad / "takahe_mtt_slow.spef").write_text(text[:start] + text[stop:].lstrip("\n"))
    return "takahe_mtt_slow.spef", f"no parasitics of {net}"


# the func model at the slow corner without the setup arc of one input
def liberty(good, bad, port="hc_hub_addr[0]"):
    text = (good / "takahe_mtt_func_slow.lib").read_text()
    pin = text.index(f'pin("{port}")')
    end = group_end(text, pin)
    for found in re.finditer(r"\n\s*timing\(\) \{", text[pin:end]):
        start = pin + found.start()
        stop = group_end(text, start)
        if "timing_type : setup_rising;" in text[start:stop]:
            (bad / "takahe_mtt_func_slow.lib").write_text(text[:start] + text[stop:])
            return "takahe_mtt_func_slow.lib", f"no setup arc on {port}"
    raise ValueError(f"{port} has no setup arc")


# the abstract's overlap shapes over the whole box, the notch included
def lef(good, bad):
    text = (good / "takahe_mtt.lef").read_text()
    width, height = re.search(r"SIZE (\S+) BY (\S+) ;", text).groups()
    shapes = re.search(r"(LAYER OVERLAP ;\n)((?:\s*RECT .*\n)+)", text)
    text = text.replace(shapes[0], f"{shapes[1]}      RECT 0 0 {width} {height} ;\n")
    (bad / "takahe_mtt.lef").write_text(text)
    return "takahe_mtt.lef", "overlap shapes over the whole box"


# one cell of the supply netlist with its VSS pin unconnected
def supply(good, bad, cell="fanout"):
    text = (good / "takahe_mtt_pg.v").read_text()
    found = re.search(rf"^ sg13g2_\w+ ({cell}\d+) \(.*?\.VSS\(VSS\)\);$", text, re.M | re.S)
    start, end = found.span()
    (bad / "takahe_mtt_pg.v").write_text(text[:start] + found[0].replace(",\n    .VSS(VSS));", ");") + text[end:])
    return "takahe_mtt_pg.v", f"VSS of {found[1]} unconnected"


# the supply netlist without one of the SRAMs
def supply_missing(good, bad):
    text = (good / "takahe_mtt_pg.v").read_text()
    found = re.search(r"^ RM_IHPSG13_\w+ (\S+) .*?;\n", text, re.M | re.S)
    (bad / "takahe_mtt_pg.v").write_text(text[:found.start()] + text[found.end():])
    return "takahe_mtt_pg.v", f"no instance {found[1]}"


# the abstract with twice the gate area on one input
def antenna(good, bad, port="hc_hub_addr[0]"):
    text = (good / "takahe_mtt.lef").read_text()
    pin = text.index(f"  PIN {port}\n")
    found = re.compile(r"ANTENNAGATEAREA (\S+)").search(text, pin)
    area = float(found[1])
    (bad / "takahe_mtt.lef").write_text(text[:found.start(1)] + f"{2 * area:.6f}" + text[found.end(1):])
    return "takahe_mtt.lef", f"gate area {2 * area:.6f} um2 on {port}"


# the shift constraints with clk_core at the func period
def shift_sdc(good, bad):
    text = (good / "takahe_mtt_shift.sdc").read_text()
    changed = re.sub(r"^(create_clock -name clk_core -period )\S+", r"\g<1>8.3330", text, count=1, flags=re.M)
    if changed == text:
        raise ValueError("no clk_core in the shift constraints")
    (bad / "takahe_mtt_shift.sdc").write_text(changed)
    return "takahe_mtt_shift.sdc", "clk_core at 8.333 ns"


CASES = {"spef": spef, "spef_layout": spef_layout, "liberty": liberty, "lef": lef, "antenna": antenna,
         "supply": supply, "supply_missing": supply_missing, "shift_sdc": shift_sdc}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--good", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)
    name, change = CASES[args.case](args.good, args.out)
    for view in sorted(args.good.glob("takahe_mtt*")):
        if view.name != name:
            (args.out / view.name).symlink_to(view.resolve())
    print(f"{args.out}: {name} with {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
