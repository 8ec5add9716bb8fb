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


# the slow corner's parasitics with the fast corner's capacitance scale
def spef(good, bad):
    fast = re.search(r"^\*C_UNIT .*$", (good / "takahe_mtt_fast.spef").read_text(), re.M)[0]
    text = (good / "takahe_mtt_slow.spef").read_text()
    (bad / "takahe_mtt_slow.spef").write_text(re.sub(r"^\*C_UNIT .*$", fast, text, count=1, flags=re.M))
    return "takahe_mtt_slow.spef", f"capacitance unit {fast!r}"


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


CASES = {"spef": spef, "liberty": liberty, "lef": lef}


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
