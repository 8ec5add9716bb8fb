#!/usr/bin/env python3
"""The block's timing model at one mode and corner, with its footprint, leakage and notes added."""

import argparse
import re
import sys
from pathlib import Path

UNITS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}

# the SRAM's views of each corner, as the flow reads them
SRAM_VIEWS = {"slow": "slow, 1.08 V, 125 C", "typ": "typical, 1.20 V, 25 C", "fast": "fast, 1.32 V, -55 C"}


class InputError(Exception):
    pass


def footprint(lef):
    """Area of the L, from the abstract's overlap shapes."""
    text = lef.read_text()
    found = re.search(r"LAYER OVERLAP ;\n((?:\s*RECT .*\n)+)", text)
    if not found:
        raise InputError(f"{lef} has no overlap shapes")
    area = 0.0
    for line in found[1].splitlines():
        x1, y1, x2, y2 = (float(value) for value in line.split()[1:5])
        area += (x2 - x1) * (y2 - y1)
    return area


def leakage(report):
    """Leakage of the whole block and of its macros, in watts, from the power report."""
    values = {}
    for line in report.read_text().splitlines():
        words = line.split()
        if words and words[0] in ("Total", "Macro") and len(words) >= 4:
            values[words[0]] = float(words[3])
    if set(values) != {"Total", "Macro"}:
        raise InputError(f"{report} has no Total and Macro rows")
    return values["Total"], values["Macro"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", type=Path, help="the model as the timer wrote it")
    parser.add_argument("--power", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--name", required=True, help="MODE_CORNER")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    mode, corner = args.name.split("_")
    try:
        text = args.model.read_text()
        if not re.search(r'^\s*cell \("takahe_mtt"\) \{', text, re.M):
            raise InputError("no cell takahe_mtt")
        unit = re.search(r"^\s*leakage_power_unit : \"?1(\w+)\"?\s*;", text, re.M)
        if not unit or unit[1] not in UNITS:
            raise InputError("no leakage_power_unit")
        scale = UNITS[unit[1]]
        total, macros = leakage(args.power)
        area = footprint(args.lef)

        for clock in args.clocks:
            pin = re.search(rf'\n    pin\("{clock}"\) \{{\n(.*?)\n    \}}', text, re.S)
            if not pin or "clock : true ;" not in pin[1].replace("clock : true;", "clock : true ;"):
                raise InputError(f"clock pin {clock} is missing or not marked as a clock")
        groups = len(re.findall(r"timing_type : (?:setup|hold)_rising", text))
        edges = len(re.findall(r"timing_type : rising_edge", text))
        if not groups or not edges:
            raise InputError(f"{groups} setup and hold groups, {edges} clock-to-output groups")

        cell = [f"    area : {area:.3f};"]
        estimate = corner == "fast"
        if estimate:
            cell.append(f"    /* estimate: {macros * 1e6:.3f} uW of this are the SRAMs', from the kit's view at -55 C;"
                        f" the cells are at -40 C */")
        cell.append(f"    cell_leakage_power : {total / scale:.1f};")
        text, count = re.subn(r"^    area : [\d.]+;", "\n".join(cell), text, count=1, flags=re.M)
        if not count:
            raise InputError("no cell area to replace")

        if estimate:
            # the period and pulse limits of clk_core include the SRAMs' own, from the -55 C view
            head = '\n    pin("clk_core") {\n'
            body_end = text.index("\n    }", text.index(head))
            body = text[text.index(head):body_end]
            marked = body.replace("        timing_type : min_pulse_width;",
                                  "        /* estimate: the SRAMs' limits come from the kit's view at -55 C */\n"
                                  "        timing_type : min_pulse_width;")
            marked = marked.replace("        timing_type : minimum_period;",
                                    "        /* estimate: SRAM paths are timed with the kit's view at -55 C */\n"
                                    "        timing_type : minimum_period;")
            text = text[:text.index(head)] + marked + text[body_end:]

        held = {"func": "scan_en and scan_mode are held at 0 and carry no arcs",
                "shift": "scan_mode is held at 1 and carries no arcs"}[mode]
        notes = [
            f"takahe_mtt, mode {mode}, {corner} corner: the routed block's timing model, written by"
            f" flow/handoff/liberty.py from the layout tool's model; do not edit.",
            f"SRAMs: the kit's {SRAM_VIEWS[corner]} view. In this mode {held}.",
            "Area is the footprint of the L; leakage is the whole block's at this corner.",
            "Arcs count from the pins, without the chip's drivers. Setup and hold values include the block's"
            " own derates; clock-to-output arcs include none, so that the chip's derates apply to them.",
            "rst_core_n and rst_utmi_n carry recovery checks against both clocks; the block's own bound on them"
            " (one clk_core period from the pin, clock latency ignored) is not in the model.",
            "Paths inside the block are signed off and left out.",
        ]
        if estimate:
            notes.append("Estimates, marked where they stand: the leakage, and clk_core's minimum period and"
                         " pulse width, rest on the SRAM's -55 C view.")
        head_at = text.index("library (")
        text = text[:head_at] + "".join(f"/* {note} */\n" for note in notes) + text[head_at:]
    except (InputError, OSError, ValueError) as error:
        print(f"liberty: {args.model}: {error}", file=sys.stderr)
        return 1

    args.output.write_text(text)
    print(f"{args.output.name}: area {area:.0f} um2, leakage {total * 1e6:.2f} uW, {groups} setup and hold groups,"
          f" {edges} clock-to-output groups" + (" (leakage and clk_core limits estimated)" if estimate else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
