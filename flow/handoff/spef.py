#!/usr/bin/env python3
"""The SPEF of each sign-off corner, from the nominal extraction."""

import argparse
import re
import sys
from pathlib import Path


# the slow corner takes the maximum RC and the fast corner the minimum, as the nominal capacitance scaled by
# the technology set-up's spread of the kit's rule sets
def corner_scales(layer_rc):
    found = re.search(r"^set ::rc_corner_scale \{(.*)\}", layer_rc.read_text(), re.M)
    if not found:
        sys.exit(f"spef: no ::rc_corner_scale in {layer_rc}")
    words = found[1].split()
    scales = {name: float(value) for name, value in zip(words[0::2], words[1::2])}
    if set(scales) != {"slow", "fast"}:
        sys.exit(f"spef: {layer_rc} gives scales for {sorted(scales)}, not slow and fast")
    return scales | {"typ": 1.0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nominal", type=Path)
    parser.add_argument("--layer-rc", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True, help="folder for takahe_mtt_CORNER.spef")
    args = parser.parse_args()

    text = args.nominal.read_text()
    unit = "*C_UNIT 1 PF"
    if text.count(unit) != 1 or "*D_NET" not in text:
        sys.exit(f"spef: {args.nominal} is no extraction with '{unit}' and nets")

    for corner, scale in corner_scales(args.layer_rc).items():
        target = args.out / f"takahe_mtt_{corner}.spef"
        target.write_text(text.replace(unit, f"*C_UNIT {scale:g} PF"))
        print(f"{target.name}: capacitance x {scale:g}")


if __name__ == "__main__":
    main()
