#!/usr/bin/env python3
"""Technology set-up from the installed IHP SG13G2 kit.

With --check nothing is written, and the run fails where a committed output
differs from what the kit gives now.
"""

import argparse
import csv
import math
import os
import re
import sys
import tomllib
from pathlib import Path

import usage_capacitance as usage

ROOT = Path(__file__).resolve().parents[2]
SETUP = ROOT / "flow" / "setup"
GENERATOR = "flow/setup/make_setup.py"

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"
LIBERTY = PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
TECH_LEF = PLATFORM / "lef" / "sg13g2_tech.lef"
RCX_RULES = PLATFORM / "rcx_patterns.rules"
CORNER_RULES = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "librelane" / "openrcx"
LIMITS = ROOT / "signoff" / "takahe_mtt.limits.toml"

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUT_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]

# routing pitches of the flow's tracks (flow/tracks.tcl): 0.42 um across
# horizontal layers, 0.48 um across vertical ones
TRACK_PITCH = {"Metal1": 0.42, "Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}


class SetupError(Exception):
    pass


# liberty

def liberty_cells(path):
    text = path.read_text()
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)]
    if not starts:
        raise SetupError(f"{path}: no cell found")
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        area = re.search(r"\barea\s*:\s*([\d.]+)", body)
        if area is None:
            raise SetupError(f"{path}: cell {name} has no area")
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            rest = body[pin.end():pin.end() + 3000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
            function = re.search(r'function\s*:\s*"([^"]*)"', rest.split("timing", 1)[0])
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else "",
                "function": function.group(1).strip() if function else "",
            }
        sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body)
        cells[name] = {
            "area": float(area.group(1)),
            "kind": sequential.group(1) if sequential else "",
            "clear": bool(re.search(r'\bclear\s*:', body)),
            "preset": bool(re.search(r'\bpreset\s*:', body)),
            "gating": "clock_gating_integrated_cell" in body or "int_GATE" in body,
            "pins": pins,
        }
    return cells


def drive(name):
    found = re.search(r"_(\d+)$", name)
    return int(found.group(1)) if found else 0


def outputs(cell):
    return {pin: data["function"] for pin, data in cell["pins"].items() if data["direction"] == "output"}


def inputs(cell):
    return sorted(pin for pin, data in cell["pins"].items() if data["direction"] == "input")


def classify(cells):
    """Each cell's role in the flow: the lists that cells.mk gives."""
    roles = {}
    for name, cell in sorted(cells.items()):
        functions = set(outputs(cell).values())
        if any(pin["direction"] == "inout" for pin in cell["pins"].values()):
            roles[name] = "keeper"
        elif not cell["pins"] or not outputs(cell):
            roles[name] = "physical"
        elif cell["gating"]:
            roles[name] = "clock_gate"
        elif cell["kind"] == "latch":
            roles[name] = "latch"
        elif cell["kind"] == "ff":
            roles[name] = "scan_flop" if "SCE" in cell["pins"] else "flop"
        elif any("TE_B" in pin for pin in cell["pins"]):
            roles[name] = "tristate"
        elif name.startswith("sg13g2_dlygate"):
            roles[name] = "delay"
        elif functions == {"A"}:
            roles[name] = "buffer"
        elif functions == {"!(A)"} or functions == {"!A"}:
            roles[name] = "inverter"
        elif name.startswith("sg13g2_tie"):
            roles[name] = "tie"
        else:
            roles[name] = "logic"
    return roles


def scan_map(cells, roles):
    """Pairs each plain flop with the scan flop of the same outputs, clear and drive."""
    pairs = []
    for name in sorted(n for n, r in roles.items() if r == "flop"):
        plain = cells[name]
        matches = [
            other for other, role in roles.items()
            if role == "scan_flop"
            and set(outputs(cells[other])) == set(outputs(plain))
            and cells[other]["clear"] == plain["clear"]
            and cells[other]["preset"] == plain["preset"]
            and drive(other) == drive(name)
        ]
        if len(matches) != 1:
            raise SetupError(f"{name}: {len(matches)} scan flops match, need exactly one")
        pairs.append((name, matches[0]))
    return pairs


# lef and extraction rules

def lef_layers(path):
    layers = {}
    for block in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", path.read_text(), re.S | re.M):
        name, body = block.group(1), block.group(2)
        entry = {"type": re.search(r"TYPE\s+(\w+)", body).group(1)}
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        if direction:
            entry["direction"] = direction.group(1).lower()
        for key, pattern in [("width", r"^\s*WIDTH\s+([\d.]+)\s*;"),
                             ("rpersq", r"RESISTANCE\s+RPERSQ\s+([\d.eE+-]+)"),
                             ("cut_res", r"^\s*RESISTANCE\s+([\d.eE+-]+)\s*;")]:
            found = re.search(pattern, body, re.M)
            if found:
                entry[key] = float(found.group(1))
        layers[name] = entry
    return layers


def lef_dbu(path):
    found = re.search(r"DATABASE\s+MICRONS\s+(\d+)", path.read_text())
    if not found:
        raise SetupError(f"{path}: no DATABASE MICRONS")
    return int(found.group(1))


def rcx_tables(path):
    """{(header): [(distance, coupling, fringe, resistance)]} from the OpenRCX rules."""
    tables = {}
    header = None
    for line in path.read_text().splitlines():
        line = line.strip()
        if line.startswith("Metal ") and re.search(r"\d$", line):
            header = line
            tables[header] = []
        elif line.startswith("END DIST"):
            header = None
        elif header and re.match(r"^[\d.]", line):
            values = [float(v) for v in line.split()]
            tables[header].append(tuple(values[:4]))
    return tables


def interpolate(rows, distance):
    """OpenRCX's own lookup: linear between the two rows around the distance, clamped at the ends."""
    rows = sorted(rows)
    if distance <= rows[0][0]:
        return rows[0]
    for low, high in zip(rows, rows[1:]):
        if low[0] <= distance <= high[0]:
            share = (distance - low[0]) / (high[0] - low[0])
            return tuple(a + share * (b - a) for a, b in zip(low, high))
    return rows[-1]


def layer_rc(lef, tables):
    """Per-layer resistance (kohm/um) and capacitance (pF/um) of a minimum-width wire.

    Capacitance is the extraction rules' value for a wire between full layers
    one below and one above, at one track pitch from a neighbour on one side:
    with half the tracks in use, a wire has one adjacent neighbour on average.
    Resistance is the rules' own figure for the layer over the substrate.
    """
    result = {}
    for index, layer in enumerate(SIGNAL_LAYERS, start=1):
        width = lef[layer]["width"]
        spacing = TRACK_PITCH[layer] - width
        header = layer_header(index)
        if header not in tables or not tables[header]:
            raise SetupError(f"{RCX_RULES}: no table '{header}'")
        _, coupling, fringe, _ = interpolate(tables[header], spacing)
        resistance_rows = tables.get(f"Metal {index} RESOVER 0")
        if not resistance_rows:
            raise SetupError(f"{RCX_RULES}: no table 'Metal {index} RESOVER 0'")
        result[layer] = {
            "resistance": resistance_rows[0][3],
            "capacitance": coupling + fringe,
            "lef_resistance": lef[layer]["rpersq"] / width / 1000.0,
            "spacing": spacing,
            "table": header,
        }
    for cut in CUT_LAYERS:
        if "cut_res" not in lef.get(cut, {}):
            raise SetupError(f"{TECH_LEF}: {cut} has no resistance")
        result[cut] = {"resistance": lef[cut]["cut_res"] / 1000.0}
    return result


def layer_header(index):
    return "Metal 1 UNDER 2" if index == 1 else f"Metal {index} OVER {index - 1} UNDER {index + 1}"


def corner_spread(lef):
    """Capacitance of the kit's max and min rule sets over its nominal one, per corner.

    The reference rules are nominal only; the kit's three other sets give the
    spread, taken at the track pitch on the signal layers and averaged.
    """
    tables = {}
    for kind in ("min", "nom", "max"):
        path = CORNER_RULES / f"ihp-sg13g2.{kind}.magic.rules"
        if not path.is_file():
            raise SetupError(f"missing {path}")
        tables[kind] = rcx_tables(path)
    ratios = {"min": [], "max": []}
    for index, layer in enumerate(SIGNAL_LAYERS[1:], start=2):
        spacing = TRACK_PITCH[layer] - lef[layer]["width"]
        header = layer_header(index)
        nominal = sum(interpolate(tables["nom"][header], spacing)[1:3])
        for kind in ratios:
            ratios[kind].append(sum(interpolate(tables[kind][header], spacing)[1:3]) / nominal)
    return {corner: sum(values) / len(values) for corner, values in ratios.items()}


# fit of the layer capacitance to extraction

FIT = SETUP / "rc_fit.csv"
UNIT_CAPACITANCE = 1e-3


def spef_totals(path):
    """Total capacitance of each net of a SPEF file, in pF, by name without escapes."""
    if not path.is_file():
        raise SetupError(f"missing {path}")
    names, totals, unit, mapping = {}, {}, None, False
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                if len(words) != 3 or words[2].upper() != "PF":
                    raise SetupError(f"{path}: unknown unit '{line.strip()}'")
                unit = float(words[1])
            elif words[0] == "*NAME_MAP":
                mapping = True
            elif words[0] == "*D_NET":
                mapping = False
                key = words[1]
                name = names.get(key[1:], key) if key.startswith("*") else key
                totals[name.replace("\\", "")] = float(words[2])
            elif mapping and len(words) == 2 and words[0].startswith("*"):
                names[words[0][1:]] = words[1]
    if unit is None or not totals:
        raise SetupError(f"{path}: no unit or no nets")
    return {name: value * unit for name, value in totals.items()}


def routed_lengths(path):
    if not path.is_file():
        raise SetupError(f"missing {path}")
    lengths = {}
    for line in path.read_text().splitlines()[1:]:
        words = line.split()
        if len(words) >= 3 and words[0] == "drt:":
            lengths[words[1].replace("\\", "")] = float(words[2])
    if not lengths:
        raise SetupError(f"{path}: no detailed-route lengths")
    return lengths


def fit_capacitance(estimates, extraction, lengths, min_length):
    """Per-layer capacitance that makes the estimates meet the extraction.

    Each estimate file holds the global-route estimate with one layer at unit
    capacitance and the others at none, so a net's total in it is that layer's
    length as the estimator counts it. The fit minimises the relative error of
    the estimate over the nets routed longer than min_length.
    """
    import numpy

    extracted = spef_totals(extraction)
    routed = routed_lengths(lengths)
    by_layer = {}
    for layer in SIGNAL_LAYERS:
        path = estimates / f"{layer}_slow.spef"
        if path.is_file():
            by_layer[layer] = spef_totals(path)
    if not by_layer:
        raise SetupError(f"{estimates}: no estimate by layer")
    nets = sorted(name for name, length in routed.items()
                  if length > min_length and extracted.get(name, 0) > 0
                  and all(name in values for values in by_layer.values()))
    if len(nets) < 100:
        raise SetupError(f"only {len(nets)} nets over {min_length} um to fit")
    layers = [layer for layer in by_layer if any(by_layer[layer][name] > 0 for name in nets)]
    while True:
        matrix = numpy.array([[by_layer[layer][name] / UNIT_CAPACITANCE / extracted[name] for layer in layers]
                              for name in nets])
        solution, *_ = numpy.linalg.lstsq(matrix, numpy.ones(len(nets)), rcond=None)
        if (solution > 0).all():
            break
        layers = [layer for layer, value in zip(layers, solution) if value > 0]
    return {layer: float(value) for layer, value in zip(layers, solution)}, len(nets)


def fit_csv(fitted, rules, nets, run):
    lines = [
        f"# generated by {GENERATOR} --fit from the extraction of run {run}; do not edit",
        f"# {nets} nets routed longer than 100 um; capacitance in pF/um",
        "layer,fitted,rules",
    ]
    for layer in SIGNAL_LAYERS:
        if layer in fitted:
            lines.append(f"{layer},{fitted[layer]:.6g},{rules[layer]['capacitance']:.6g}")
    lines.append("")
    return "\n".join(lines)


def read_fit():
    if not FIT.is_file():
        return {}, ""
    text = FIT.read_text()
    source = re.search(r"extraction of run ([^;\s]+)", text)
    fitted = {}
    for line in text.splitlines():
        fields = line.split(",")
        if fields[0] in SIGNAL_LAYERS:
            fitted[fields[0]] = float(fields[1])
    return fitted, source.group(1) if source else ""


# fit of the capacitance by usage band to extraction

USAGE_FIT = SETUP / "rc_usage.csv"
USAGE_BANDS = [0.0, 0.1, 0.2, 0.3, 0.4, 0.5, 0.6]
# a layer with less of the wire than this gets one value for every band and is left out of the
# usage, and a band with less of its layer's wire than this shares the value of the band below
LAYER_SHARE = 0.05
BAND_SHARE = 0.01
# pin access lengths tried by the fit, in um
PIN_ACCESS = [step / 10 for step in range(41)]


def usage_layers(lef, capacitance=None, counted=None):
    layers = {}
    for layer in SIGNAL_LAYERS:
        if lef[layer].get("direction") not in ("horizontal", "vertical"):
            raise SetupError(f"{TECH_LEF}: {layer} has no routing direction")
        layers[layer] = {
            "direction": lef[layer]["direction"],
            "pitch": TRACK_PITCH[layer],
            "counted": counted[layer] if counted else True,
            "capacitance": capacitance[layer] if capacitance else [1.0] * len(USAGE_BANDS),
        }
    return layers


def band_groups(totals, counted):
    """Bands that share one value, for each layer, by the wire each band holds."""
    groups = {}
    for layer, values in totals.items():
        if not counted[layer]:
            groups[layer] = [list(range(len(values)))]
            continue
        merged = []
        for index, value in enumerate(values):
            if merged and value < BAND_SHARE * sum(values):
                merged[-1].append(index)
            else:
                merged.append([index])
        if len(merged) > 1 and sum(values[index] for index in merged[0]) < BAND_SHARE * sum(values):
            merged[1] = merged[0] + merged[1]
            merged.pop(0)
        groups[layer] = merged
    return groups


def fit_usage(estimates, guides, extraction, lengths, min_length, lef):
    """Capacitance of each layer by usage band that makes the estimates meet the extraction.

    The estimator's length of each net on each layer is shared out over the
    usage bands of the cells that its guides pass, and the fit minimises the
    relative error over the nets routed longer than min_length. The pin
    access, the length that the estimator counts at each pin beyond the
    route, is the one of PIN_ACCESS that leaves the least squared error.
    """
    import numpy

    extracted = spef_totals(extraction)
    routed = routed_lengths(lengths)
    try:
        by_layer = usage.net_lengths(estimates, UNIT_CAPACITANCE, usage_layers(lef))
        long_nets = [name for name, length in routed.items() if length > min_length]
        nets = sorted(name for name in long_nets if extracted.get(name, 0) > 0 and name in by_layer)
        if len(nets) < 100 or len(nets) < 0.99 * len(long_nets):
            raise SetupError(f"{len(nets)} of {len(long_nets)} nets over {min_length} um "
                             "have an estimate and an extraction")
        wire = {layer: sum(by_layer[name].get(layer, 0.0) for name in nets) for layer in SIGNAL_LAYERS}
        counted = {layer: wire[layer] >= LAYER_SHARE * sum(wire.values()) for layer in SIGNAL_LAYERS}
        layers = usage_layers(lef, counted=counted)
        bands = usage.band_lengths(usage.read_guides(guides), by_layer, layers, USAGE_BANDS, lef_dbu(TECH_LEF))
        pins = usage.spef_pins(Path(estimates) / f"{SIGNAL_LAYERS[0]}_slow.spef")
    except usage.EstimateError as error:
        raise SetupError(str(error))
    bands = {name: bands[name] for name in nets}

    totals = {layer: [sum(bands[name][layer][index] for name in nets if layer in bands[name])
                      for index in range(len(USAGE_BANDS))] for layer in SIGNAL_LAYERS}
    groups = band_groups(totals, counted)
    columns = [(layer, group) for layer in SIGNAL_LAYERS for group in groups[layer]]
    empty = [0.0] * len(USAGE_BANDS)
    best = None
    for access in PIN_ACCESS:
        shortened = usage.take_pin_access(bands, pins, access)
        matrix = numpy.array([[sum(shortened[name].get(layer, empty)[index] for index in group) / extracted[name]
                               for layer, group in columns] for name in nets])
        solution, *_ = numpy.linalg.lstsq(matrix, numpy.ones(len(nets)), rcond=None)
        errors = matrix @ solution - 1.0
        if best is None or (errors ** 2).sum() < best[0]:
            best = ((errors ** 2).sum(), access, solution, errors)
    _, access, solution, errors = best
    if (solution <= 0).any():
        raise SetupError("the usage fit gives a capacitance of 0 or less; the bands need more wire")
    if access == PIN_ACCESS[-1]:
        raise SetupError(f"the pin access of the fit reaches the end of its range, {access} um")
    fitted = {layer: [0.0] * len(USAGE_BANDS) for layer in SIGNAL_LAYERS}
    for (layer, group), value in zip(columns, solution):
        for index in group:
            fitted[layer][index] = float(value)
    summary = {"nets": len(nets), "mean": float(errors.mean()), "within": float((abs(errors) <= 0.2).mean()),
               "access": access}
    return fitted, counted, summary


def usage_csv(fitted, counted, lef, summary, run):
    layers = usage_layers(lef, fitted, counted)
    lines = [
        f"# generated by {GENERATOR} --fit usage from the extraction of run {run}; do not edit",
        f"# {summary['nets']} nets routed longer than 100 um; nominal capacitance in pF/um by the usage of the",
        "# global-route cells that a wire passes, over the counted layers of its direction together, with a",
        "# quarter of each neighbour across; pin_access is the length in um that each pin takes off its net",
        "layer,direction,pitch_um,counted," + ",".join(f"{edge:.1f}" for edge in USAGE_BANDS),
    ]
    for layer, entry in layers.items():
        lines.append(f"{layer},{entry['direction']},{entry['pitch']:g},{int(entry['counted'])},"
                     + ",".join(f"{value:.6g}" for value in entry["capacitance"]))
    lines.append("pin_access,none,0,0," + ",".join(f"{summary['access']:g}" for _ in USAGE_BANDS))
    lines.append("")
    return "\n".join(lines)


# writers

def cells_mk(cells, roles):
    def names(*wanted, rule=lambda n: True):
        return sorted(n for n, r in roles.items() if r in wanted and rule(n))

    dont_use_layout = names("keeper", "latch", "tristate", "delay", "flop") + names("clock_gate")
    dont_use_synth = names("keeper", "latch", "tristate", "delay", "scan_flop") + names("clock_gate")
    gates = names("clock_gate", rule=lambda n: "SCE" in cells[n]["pins"])
    if len(gates) != 1:
        raise SetupError(f"expected one clock gate with a test enable, found {gates}")
    tree_buffers = names("buffer", rule=lambda n: drive(n) >= 2)
    tree_inverters = names("inverter", rule=lambda n: drive(n) >= 2)
    pairs = scan_map(cells, roles)

    lines = [
        f"# generated by {GENERATOR} from {LIBERTY.name}; do not edit",
        "",
        "# every stage of the layout; the delay cells are released only for hold repair",
        "export DONT_USE_CELLS = " + " ".join(dont_use_layout),
        "",
        "# synthesis maps to plain flops, which the scan step replaces",
        "export SYNTH_DONT_USE_CELLS = " + " ".join(dont_use_synth),
        "",
        "export HOLD_CELLS = " + " ".join(names("delay")),
        "",
        "# no drive-1 cell in a clock tree",
        "export CTS_BUF_LIST = " + " ".join(tree_buffers),
        "export CLOCK_TREE_BUFFERS = " + " ".join(tree_buffers),
        "export CLOCK_TREE_CELLS = " + " ".join(tree_buffers + tree_inverters),
        "",
        "export CLOCK_GATE_CELL = " + gates[0],
        "",
        "# plain flop and its scan replacement, in pairs",
        "export SCAN_FLOP_MAP = " + " ".join(f"{a} {b}" for a, b in pairs),
        "",
    ]
    return "\n".join(lines)


def layer_rc_tcl(rc, spread, fitted, run):
    source = f"{TECH_LEF.name} and {RCX_RULES.name}" + (f", fitted to the extraction of run {run}" if fitted else "")
    lines = [
        f"# generated by {GENERATOR} from {source}; do not edit",
        "# units: kohm/um and pF/um; vias kohm a cut",
        "# capacitance of the slow and fast corners is the nominal one scaled by the kit's max and min rule sets",
        f"set ::rc_corner_scale {{slow {spread['max']:.3f} fast {spread['min']:.3f}}}",
        "",
    ]
    for layer in SIGNAL_LAYERS:
        entry = rc[layer]
        capacitance = fitted.get(layer, entry["capacitance"])
        if layer in fitted:
            lines.append(f"# fitted; the rules give {entry['capacitance']:.6g} with a neighbour at {entry['spacing']:.2f} um")
        else:
            lines.append(f"# {entry['table']}, neighbour at {entry['spacing']:.2f} um")
        for corner, kind in (("slow", "max"), ("fast", "min")):
            lines.append(f"set_layer_rc -layer {layer} -resistance {entry['resistance']:.6g} "
                         f"-capacitance {capacitance * spread[kind]:.6g} -corner {corner}")
    lines.append("")
    for cut in CUT_LAYERS:
        lines.append(f"set_layer_rc -via {cut} -resistance {rc[cut]['resistance']:.6g}")
    lines.append("")
    # wires before routing: the mean of the layers that carry signals
    routed = SIGNAL_LAYERS[1:]
    resistance = sum(rc[layer]["resistance"] for layer in routed) / len(routed)
    capacitance = sum(fitted.get(layer, rc[layer]["capacitance"]) for layer in routed) / len(routed)
    lines.append("# mean of Metal2 to Metal5, before routing")
    for corner, kind in (("slow", "max"), ("fast", "min")):
        lines.append(f"set_wire_rc -resistance {resistance:.6g} -capacitance {capacitance * spread[kind]:.6g} -corner {corner}")
    lines.append("")
    return "\n".join(lines)


# stage margins: each stage keeps in hand the largest setup loss that the runs of the present
# flow recorded from it to the routed, extracted block before the ECO, rounded up to a step; the
# runs are named, so that later rows of the record are judged against the margins and move nothing
MARGIN_RECORD = ROOT / "runs" / "stage_margins.csv"
MARGIN_RUNS = ["flow_r13", "flow_r14", "flow_r15", "flow_r21", "flow_r23", "flow_r27", "flow_r29", "flow_r32"]
MARGIN_STEP = 0.05
MARGINS = [
    ("synthesis", "wires by fan-out only and no placement; the margin is also the late derate that synthesis adds"),
    ("placement", "no clock tree yet; the tree's OCV and the repair buffers on long nets still to come"),
    ("clock_tree", "wires still estimated; detours around the macros and through the north channel"),
    ("global_route", "estimated against extracted parasitics; the floor of the ECO's setup repair"),
]


def recorded_losses(path, runs):
    if not path.is_file():
        raise SetupError(f"missing {path}")
    losses = {}
    for row in csv.DictReader(path.read_text().splitlines()):
        if row["run"] not in runs:
            continue
        if not row.get("loss_before_eco_ns"):
            raise SetupError(f"{path}: run {row['run']} has no loss before the ECO for {row['stage']}")
        losses.setdefault(row["stage"], {})[row["run"]] = float(row["loss_before_eco_ns"])
    for stage, _ in MARGINS:
        missing = [run for run in runs if run not in losses.get(stage, {})]
        if missing:
            raise SetupError(f"{path}: no {stage} row for {', '.join(missing)}")
    return losses


def derived_margin(losses):
    steps = math.ceil(max(losses.values()) / MARGIN_STEP - 1e-9)
    return max(1, steps) * MARGIN_STEP


def margins_csv(period):
    losses = recorded_losses(MARGIN_RECORD, MARGIN_RUNS)
    lines = [
        f"# generated by {GENERATOR} from runs/stage_margins.csv, runs {' '.join(MARGIN_RUNS)}: the largest loss before",
        f"# the ECO rounded up to {MARGIN_STEP} ns, at least one step; do not edit",
        "stage,share_of_period,setup_margin_ns,largest_loss_ns,reason",
    ]
    for stage, reason in MARGINS:
        margin = derived_margin(losses[stage])
        largest = max(losses[stage].values())
        lines.append(f'{stage},{margin / period:.3f},{margin:.3f},{largest:.3f},"{reason}"')
    lines.append("")
    return "\n".join(lines)


def core_period():
    limits = tomllib.loads(LIMITS.read_text())
    for clock in limits.get("timing", {}).get("clock", []):
        if "clk_core" in clock["name"] and "func" in clock.get("modes", ["func"]):
            return float(clock["period_ns"])
    raise SetupError(f"{LIMITS}: no func period for clk_core")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--fit-run", help="name of the routed run whose extraction the layer table is fitted to")
    parser.add_argument("--fit-estimates", type=Path, help="folder of the global-route estimates by layer")
    parser.add_argument("--fit-extraction", type=Path, help="nominal SPEF of the routed block")
    parser.add_argument("--fit-lengths", type=Path, help="wire length report of the detailed route")
    parser.add_argument("--fit", choices=["layers", "usage"], default="layers",
                        help="the layer table (layer_rc.tcl) or the global-route table by usage (rc_usage.csv)")
    parser.add_argument("--fit-guides", type=Path, help="global-route guides of the run, for --fit usage")
    args = parser.parse_args()

    for path in (LIBERTY, TECH_LEF, RCX_RULES, LIMITS):
        if not path.is_file():
            raise SetupError(f"missing {path}")

    cells = liberty_cells(LIBERTY)
    roles = classify(cells)
    lef = lef_layers(TECH_LEF)
    rc = layer_rc(lef, rcx_tables(RCX_RULES))

    if args.fit_run and not (args.fit_estimates and args.fit_extraction and args.fit_lengths):
        raise SetupError("--fit-run needs --fit-estimates, --fit-extraction and --fit-lengths")
    if args.fit_run and args.fit == "usage":
        if not args.fit_guides:
            raise SetupError("--fit usage needs --fit-guides")
        table, counted, summary = fit_usage(args.fit_estimates, args.fit_guides, args.fit_extraction,
                                            args.fit_lengths, 100.0, lef)
        USAGE_FIT.write_text(usage_csv(table, counted, lef, summary, args.fit_run))
        for layer, values in table.items():
            print(f"{layer}: " + " ".join(f"{value:.4g}" for value in values) + " pF/um by usage band")
        print(f"pin access: {summary['access']:g} um")
        print(f"on the fit's own run: mean error {100 * summary['mean']:+.1f}%, "
              f"{100 * summary['within']:.1f}% of {summary['nets']} nets within 20%")
    elif args.fit_run:
        fitted, nets = fit_capacitance(args.fit_estimates, args.fit_extraction, args.fit_lengths, 100.0)
        FIT.write_text(fit_csv(fitted, rc, nets, args.fit_run))
        for layer, value in fitted.items():
            print(f"{layer}: {value:.6g} pF/um fitted, {rc[layer]['capacitance']:.6g} by the rules")
    fitted, run = read_fit()

    outputs_by_file = {
        SETUP / "cells.mk": cells_mk(cells, roles),
        SETUP / "layer_rc.tcl": layer_rc_tcl(rc, corner_spread(lef), fitted, run),
        SETUP / "margins.csv": margins_csv(core_period()),
    }

    stale = []
    if args.check:
        try:
            usage.read_table(USAGE_FIT)
        except usage.EstimateError as error:
            raise SetupError(str(error))
    for path, text in outputs_by_file.items():
        if args.check:
            if not path.is_file() or path.read_text() != text:
                stale.append(path.relative_to(ROOT))
        else:
            path.write_text(text)
    if stale:
        print("out of date: " + ", ".join(map(str, stale)), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SetupError as error:
        print(f"make_setup: {error}", file=sys.stderr)
        sys.exit(2)
