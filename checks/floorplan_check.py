#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets.

    python3 checks/floorplan_check.py --def PLACED.def --config flow/config.mk [--lef FILE ...]
        [--spares PLAN]

The spare plan is the spares.txt beside the DEF unless --spares names another; it is needed
when the settings give spare groups.

Exits 0 when every target holds, 1 when one fails, and 2 when an input is
missing or cannot be read.
"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

SRAM = "RM_IHPSG13_2P_512x16_c2_bm_bist"
UTILIZATION = 0.52
UTILIZATION_BAND = 0.04
MACRO_MARGIN = 10.0
ROW_HEIGHT = 3.78
# cells' wells and implants reach 0.24 um past their outline, so rows end a site short of the notch
NOTCH_ROW_GAP = 0.48
ABUTMENT = 5.0
CHANNEL = 160.0
VDD_BAND = 47.045
ARRAY_START = 53.41
METAL5_PITCH = 0.42
METAL5_SPACING = 0.21
METAL5_FREE = 0.70
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
NOTCH_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
ROWS = {
    "east": ["res2", "res3", "ss3"],
    "north_top": ["res0", "ss0", "ss2"],
    "north_lower": ["res1", "ss1"],
}
CORE_CLOCK, UTMI_CLOCK = "clk_core", "clk_utmi"
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
SPARE = "spare_"


class InputError(Exception):
    pass


# inputs

def default_lefs():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    return [
        flow_home / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
        pdk / f"ihp-sg13g2/libs.ref/sg13g2_sram/lef/{SRAM}.lef",
    ]


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"missing LEF {path}")
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {pin.group(1): pin.group(2) for pin in
                    re.finditer(r"PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)", body)}
            masters[macro.group(1)] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    if SRAM not in masters:
        raise InputError(f"no LEF gives {SRAM}")
    return masters


def read_config(path):
    settings = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        found = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def sections(path):
    """The DEF's statements, section by section."""
    if not Path(path).is_file():
        raise InputError(f"missing DEF {path}")
    text = Path(path).read_text()
    result = {}
    for name in ("REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        result[name] = [s.strip() for s in found.group(1).split(";") if s.strip()] if found else []
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not die or not units:
        raise InputError(f"{path}: no DIEAREA or UNITS")
    scale = float(units.group(1))
    result["die"] = tuple(int(v) / scale for v in die.groups())
    result["scale"] = scale
    result["rows"] = [tuple(m.groups()) for m in re.finditer(
        r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)]
    return result


def parse_components(statements, scale, masters):
    components = {}
    for statement in statements:
        found = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not found:
            raise InputError(f"unparsed component: {statement[:80]}")
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if master not in masters:
            raise InputError(f"no LEF for {master} ({name})")
        region = re.search(r"\+\s+REGION\s+(\S+)", rest)
        components[name] = {
            "region": region.group(1) if region else None,
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    return components


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def parse_pins(statements, scale):
    pins = {}
    for statement in statements:
        found = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not found:
            raise InputError(f"unparsed pin: {statement[:80]}")
        name = found.group(1)
        layers = [(m.group(1), *(int(v) / scale for v in m.groups()[1:])) for m in re.finditer(
            r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        shapes = []
        if place and layers:
            x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
            for layer, x1, y1, x2, y2 in layers:
                shapes.append((layer, x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)))
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        pins[name] = {"net": found.group(2), "shapes": shapes,
                      "direction": direction.group(1) if direction else ""}
    return pins


def parse_blockages(statements, scale):
    blockages = []
    for statement in statements:
        kind = re.match(r"-\s+(LAYER\s+(\S+)|PLACEMENT)(.*)", statement, re.S)
        if not kind:
            raise InputError(f"unparsed blockage: {statement[:80]}")
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not rect:
            raise InputError(f"blockage without a rectangle: {statement[:80]}")
        layer = kind.group(2) if kind.group(2) else "PLACEMENT"
        soft = "SOFT" in statement or "PARTIAL" in statement
        blockages.append((layer, soft, *(int(v) / scale for v in rect.groups())))
    return blockages


def parse_special(statements, scale):
    """{net: [(layer, x1, y1, x2, y2)]} of the stripes, each as a box."""
    shapes = defaultdict(list)
    for statement in statements:
        name = re.match(r"-\s+(\S+)", statement).group(1)
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                r"\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", statement):
            layer, width = wire.group(1), int(wire.group(2)) / scale
            x1, y1 = int(wire.group(3)) / scale, int(wire.group(4)) / scale
            x2 = x1 if wire.group(5) == "*" else int(wire.group(5)) / scale
            y2 = y1 if wire.group(6) == "*" else int(wire.group(6)) / scale
            half = width / 2
            if y1 == y2:
                shapes[name].append((layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half))
            else:
                shapes[name].append((layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
    return shapes


def parse_nets(statements):
    nets = {}
    for statement in statements:
        found = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not found:
            raise InputError(f"unparsed net: {statement[:80]}")
        name, rest = found.groups()
        rest = rest.split("+", 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
    return nets


# checks

class Report:
    def __init__(self):
        self.faults = []
        self.passed = []

    def require(self, target, ok, detail):
        (self.passed if ok else self.faults).append(f"{target}: {detail}")


def overlaps(box, region):
    """Whether two boxes share area; edges that touch, to within a nanometre, do not."""
    slack = 1e-3
    return (box[0] < region[2] - slack and region[0] < box[2] - slack
            and box[1] < region[3] - slack and region[1] < box[3] - slack)


def check_settings(settings, width, height, report):
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "DIE_AREA", "SCAN_CORE_CHAINS", "SCAN_UTMI_CHAINS"):
        if key not in settings:
            raise InputError(f"the flow's settings lack {key}")
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    report.require("routing layers", high == "Metal5" and low in ROUTING_LAYERS,
                   f"signals on {low} to {high}, limit Metal1 to Metal5")
    die = [float(v) for v in settings["DIE_AREA"].split()]
    report.require("outline", abs(die[2] - 2 * die[3]) < 1.0 and (die[2], die[3]) == (width, height),
                   f"settings give {die[2]} x {die[3]} um, the DEF {width} x {height} um, W = 2H")
    report.require("scan chain settings", settings["SCAN_CORE_CHAINS"] == "8" and settings["SCAN_UTMI_CHAINS"] == "1",
                   f"{settings['SCAN_CORE_CHAINS']} chains on {CORE_CLOCK}, {settings['SCAN_UTMI_CHAINS']} on {UTMI_CLOCK}")


def check_notch(data, components, masters, pins, blockages, special, notch, report):
    inside = [name for name, c in components.items() if c["x"] is not None and overlaps(box_of(c, masters), notch)]
    report.require("notch cells", not inside, f"{len(inside)} cells or macros in the notch {inside[:3]}")
    scale = data["scale"]
    rows = []
    for x, y, count, _, step, _ in data["rows"]:
        x, y = int(x) / scale, int(y) / scale
        if overlaps((x, y, x + int(count) * int(step) / scale + NOTCH_ROW_GAP, y + 1.0), notch):
            rows.append((x, y))
    report.require("notch rows", not rows, f"{len(rows)} rows end less than {NOTCH_ROW_GAP} um short of the notch")
    edge = []
    for x, y, count, _, step, _ in data["rows"]:
        x, y = int(x) / scale, int(y) / scale
        if abs(y + ROW_HEIGHT - notch[1]) < 0.01 and x + int(count) * int(step) / scale > notch[0] + 0.01:
            edge.append((x, y))
    report.require("notch edge rows", not edge,
                   f"{len(edge)} rows east of the corner have their upper rail on the notch's south edge {edge[:2]}")
    wires = [(net, shape[0]) for net, shapes in special.items() for shape in shapes if overlaps(shape[1:], notch)]
    report.require("notch straps", not wires, f"{len(wires)} supply shapes in the notch {wires[:3]}")
    pin_shapes = [name for name, pin in pins.items() for shape in pin["shapes"] if overlaps(shape[1:], notch)]
    report.require("notch pins", not pin_shapes, f"{len(pin_shapes)} pins in the notch {pin_shapes[:3]}")
    covered = {layer for layer, soft, *rect in blockages
               if not soft and rect[0] <= notch[0] and rect[1] <= notch[1] and rect[2] >= notch[2] and rect[3] >= notch[3]}
    missing = [layer for layer in ["PLACEMENT"] + NOTCH_LAYERS if layer not in covered]
    report.require("notch blockages", not missing, f"no hard blockage over the whole notch on {missing}" if missing
                   else "placement and Metal1 to TopMetal1 blocked over the notch")


def check_utilization(components, masters, width, height, report):
    area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in components.values())
    l_area = 0.75 * width * height
    share = area / l_area
    report.require("utilization", abs(share - UTILIZATION) <= UTILIZATION_BAND,
                   f"{100 * share:.1f}% of the L area ({l_area:.0f} um2), target {100 * UTILIZATION:.0f}% +- {100 * UTILIZATION_BAND:.0f}")


def sram_places(components, report):
    found = {}
    for name, component in components.items():
        if component["master"] != SRAM:
            continue
        kind = re.search(r"u_(ss|res)_ram", name)
        port = re.search(r"(\d+)\D*$", name[:kind.start()]) if kind else None
        if not kind or not port:
            report.require("sram names", False, f"cannot tell the kind and port of {name}")
            continue
        found[f"{kind.group(1)}{port.group(1)}"] = name
    expected = sorted(f"{k}{p}" for k in ("ss", "res") for p in range(4))
    report.require("sram set", sorted(found) == expected, f"found {sorted(found)}")
    return found


def check_macros(components, masters, srams, width, height, report):
    if len(srams) != 8:
        return
    box = {kind: box_of(components[name], masters) for kind, name in srams.items()}
    orient = {kind: components[name]["orient"] for kind, name in srams.items()}
    notch_x, notch_y = width / 2, height / 2
    for kind, name in srams.items():
        report.require(f"{kind} status", components[name]["status"] in ("FIXED", "COVER"), components[name]["status"])

    east = ROWS["east"]
    report.require("east row orientation", all(orient[k] == "N" for k in east), "N, pins south: " + str([orient[k] for k in east]))
    report.require("east row place", all(notch_y - MACRO_MARGIN - 4.0 <= box[k][3] <= notch_y - MACRO_MARGIN for k in east)
                   and box[east[0]][0] >= notch_x + MACRO_MARGIN - 0.5 and box[east[0]][0] <= notch_x + MACRO_MARGIN + 1.0
                   and box[east[-1]][2] <= width - MACRO_MARGIN,
                   f"{MACRO_MARGIN} um under the notch's south edge, from its corner: " + ", ".join(f"{k} x={box[k][0]:.1f}" for k in east))
    top = ROWS["north_top"]
    report.require("north top row orientation", all(orient[k] == "N" for k in top), "N, pins south: " + str([orient[k] for k in top]))
    report.require("north top row place", all(height - MACRO_MARGIN - 4.0 <= box[k][3] <= height - MACRO_MARGIN for k in top)
                   and notch_x - MACRO_MARGIN - 1.0 <= box[top[0]][2] <= notch_x - MACRO_MARGIN + 0.5
                   and box[top[-1]][0] >= MACRO_MARGIN,
                   "against the north edge, from the notch: " + ", ".join(f"{k} x={box[k][0]:.1f}" for k in top))
    lower = ROWS["north_lower"]
    report.require("north lower row orientation", all(orient[k] == "FS" for k in lower), "FS, pins north: " + str([orient[k] for k in lower]))
    report.require("north lower row place", all(notch_y <= box[k][1] <= notch_y + 4.0 for k in lower)
                   and box[lower[0]][0] > box[lower[1]][0] and box[lower[1]][0] >= MACRO_MARGIN,
                   "on the corner quadrant, res1 east of ss1: " + ", ".join(f"{k} x={box[k][0]:.1f}" for k in lower))
    for kind, (x1, y1, x2, y2) in box.items():
        edges = [x1, y1, width - x2, height - y2]
        if x2 > notch_x:
            edges.append(notch_y - y2)
        if y2 > notch_y:
            edges.append(notch_x - x2)
        report.require(f"{kind} outline clearance", min(edges) >= MACRO_MARGIN - 1e-3,
                       f"{min(edges):.2f} um to the L outline, notch edges included, at least {MACRO_MARGIN}")
    for row in ROWS.values():
        ordered = sorted(row, key=lambda k: box[k][0])
        gaps = [box[b][0] - box[a][2] for a, b in zip(ordered, ordered[1:])]
        report.require(f"abutment {'/'.join(row)}", all(abs(g - ABUTMENT) < 0.5 for g in gaps), f"gaps {[round(g, 2) for g in gaps]} um")
    channel = min(box[k][1] for k in top) - max(box[k][3] for k in lower)
    report.require("north channel", channel >= CHANNEL, f"{channel:.1f} um between the pin edges, at least {CHANNEL}")


def check_engines(regions, components, masters, width, report):
    """Each port's serial engine is bound to a region under its pins, and every one of its cells
    stands inside it."""
    boxes = {}
    for statement in regions:
        found = re.match(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not found:
            raise InputError(f"unparsed region: {statement[:80]}")
        boxes[found.group(1)] = tuple(int(v) / 1000.0 for v in found.groups()[1:])
    for port in range(4):
        name = f"engine{port}"
        centre = (2 * port + 1) * width / 8
        box = boxes.get(name)
        report.require(f"{name} region", box is not None and abs((box[0] + box[2]) / 2 - centre) <= 20.0 and box[1] < 10.0,
                       f"{box} against the pins at x = {centre:.1f}" if box else "no region")
        members = [n for n, c in components.items() if n.replace("\\", "").startswith(f"g_port[{port}].u_tt_port.u_engine.")]
        outside = [n for n in members if components[n]["region"] != name or not box
                   or not inside(box_of(components[n], masters), box)]
        report.require(f"{name} cells", members and not outside,
                       f"{len(members)} cells, {len(outside)} outside the region {outside[:2]}")


def inside(cell, box):
    return cell[0] >= box[0] - 1e-3 and cell[1] >= box[1] - 1e-3 and cell[2] <= box[2] + 1e-3 and cell[3] <= box[3] + 1e-3


def check_halos(components, masters, srams, blockages, report):
    hard = [rect for layer, soft, *rect in blockages if layer == "PLACEMENT" and not soft]
    for kind, name in srams.items():
        x1, y1, x2, y2 = box_of(components[name], masters)
        if components[name]["orient"] == "N":
            halo = (x1, y1 - 20.0, x2, y1)
        else:
            halo = (x1, y2, x2, y2 + 20.0)
        covered = any(r[0] <= halo[0] + 1e-3 and r[1] <= halo[1] + 1e-3 and r[2] >= halo[2] - 1e-3 and r[3] >= halo[3] - 1e-3
                      for r in hard)
        report.require(f"{kind} pin halo", covered, "20 um blocked along the pin edge" if covered else "no blockage covers the 20 um pin halo")
    soft = [rect for layer, is_soft, *rect in blockages if layer == "PLACEMENT" and is_soft]
    report.require("channel mouth", bool(soft), f"{len(soft)} soft blockages")


def check_pins(pins, width, height, report):
    faults = []
    for name, pin in pins.items():
        if pin["net"] in ("VDD", "VSS") or name in ("VDD", "VSS"):
            continue
        if not pin["shapes"]:
            faults.append(f"{name} unplaced")
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        if name.startswith("utmi_") or name in (CORE_CLOCK, UTMI_CLOCK):
            ok = abs(x2 - width / 2) < 0.01 and height / 2 <= y1 and y2 <= height / 2 + 0.25 * height
            where = "the notch's west edge, at the corner"
        elif name.startswith("ds_"):
            port = int(re.search(r"\[(\d+)\]", name).group(1))
            centre = (2 * port + 1) * width / 8
            ok = y1 <= 0.01 and abs((x1 + x2) / 2 - centre) <= 20.0
            where = f"the south edge within 20 um of x = {centre:.1f}"
        elif name.startswith(("hc_", "scan_", "rst_")):
            ok = x1 <= 0.01 and y2 <= height / 2
            where = "the west edge of the corner quadrant"
        else:
            ok, where = False, "no side is planned"
        if not ok:
            faults.append(f"{name} at ({x1:.2f}, {y1:.2f}) is not on {where}")
    report.require("pin sides", not faults, "; ".join(faults[:6]) if faults else f"{len(pins)} pins on their planned sides")
    supply = [name for name, pin in pins.items() if pin["net"] in ("VDD", "VSS")]
    layers = {shape[0] for name in supply for shape in pins[name]["shapes"]}
    report.require("supply pins", bool(supply) and layers == {"TopMetal1"}, f"supply pins on {sorted(layers)}")


def check_straps(components, masters, srams, special, report):
    for kind, name in srams.items():
        x1, y1, x2, y2 = box_of(components[name], masters)
        pin_edge_low = components[name]["orient"] == "N"
        straps = []
        for net in ("VDD", "VSS"):
            for layer, sx1, sy1, sx2, sy2 in special.get(net, []):
                if layer == "Metal5" and sx1 < x2 and x1 < sx2 and sy1 >= y1 - 1e-3 and sy2 <= y2 + 1e-3 and sx2 - sx1 > 0.5 * (x2 - x1):
                    inward = (sy1 - y1, sy2 - y1) if pin_edge_low else (y2 - sy2, y2 - sy1)
                    straps.append((net, inward[0], inward[1], sy2 - sy1))
        in_band = {net for net, low, high, _ in straps if high <= VDD_BAND}
        misplaced = [round(low, 2) for net, low, high, _ in straps if high > VDD_BAND and low < ARRAY_START]
        report.require(f"{kind} band pair", in_band == {"VDD", "VSS"},
                       f"Metal5 straps in the {VDD_BAND} um band: {sorted(in_band)}")
        report.require(f"{kind} upper straps", not misplaced and len(straps) >= 4,
                       f"{len(straps)} Metal5 straps, none between {VDD_BAND} and {ARRAY_START} um" if not misplaced
                       else f"straps start at {misplaced} um, between {VDD_BAND} and {ARRAY_START}")
        tracks = (y2 - y1) / METAL5_PITCH
        blocked = sum(math.ceil((width + 2 * METAL5_SPACING) / METAL5_PITCH) for *_, width in straps)
        report.require(f"{kind} Metal5 tracks", 1 - blocked / tracks >= METAL5_FREE,
                       f"{100 * (1 - blocked / tracks):.0f}% of the Metal5 tracks free, at least {100 * METAL5_FREE:.0f}%")


def clock_of(flop, components, masters, nets, net_of, drivers, pins):
    """The clock port behind a flop, through buffers, inverters and clock gates."""
    component = flop
    pin = "CLK"
    for _ in range(64):
        net = net_of.get((component, pin))
        if net is None:
            return None
        for port in nets[net]:
            if port[0] == "PIN" and pins.get(port[1], {}).get("direction") == "INPUT":
                return port[1]
        driver = drivers.get(net)
        if driver is None:
            return None
        component = driver
        master_pins = masters[components[component]["master"]]["pins"]
        pin = "CLK" if "CLK" in master_pins else "A" if "A" in master_pins else None
        if pin is None:
            return None
    return None


def check_chains(components, masters, nets, pins, report):
    net_of = {(comp, pin): net for net, ends in nets.items() for comp, pin in ends}
    drivers = {}
    for net, ends in nets.items():
        for comp, pin in ends:
            if comp != "PIN" and comp in components and masters[components[comp]["master"]]["pins"].get(pin) == "OUTPUT":
                drivers[net] = comp
    flops = [name for name, c in components.items()
             if "SCD" in masters[c["master"]]["pins"] and not name.startswith(SPARE)]
    plain = [name for name, c in components.items()
             if re.match(r"sg13g2_dfrbp", c["master"]) and not name.startswith(SPARE)]
    report.require("scan flops", not plain and bool(flops), f"{len(flops)} scan flops, {len(plain)} plain flops")
    domain = {flop: clock_of(flop, components, masters, nets, net_of, drivers, pins) for flop in flops}
    unknown = [f for f, d in domain.items() if d not in (CORE_CLOCK, UTMI_CLOCK)]
    report.require("flop clocks", not unknown, f"{len(unknown)} scan flops on no known clock {unknown[:3]}")

    def beyond_repeaters(net):
        """The loads of a net, through the buffers and inverters that repair put on it."""
        found, todo, visited = [], [net], set()
        while todo:
            current = todo.pop()
            if current in visited:
                continue
            visited.add(current)
            for comp, pin in nets.get(current, []):
                master = components[comp]["master"] if comp in components else ""
                if REPEATER.match(master) and masters[master]["pins"].get(pin) == "INPUT":
                    output = [p for p, d in masters[master]["pins"].items() if d == "OUTPUT"]
                    if net_of.get((comp, output[0])) is not None:
                        todo.append(net_of[(comp, output[0])])
                else:
                    found.append((comp, pin))
        return found

    def source_of(net):
        """The cell that drives a net, back through buffers and inverters."""
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or not REPEATER.match(components[driver]["master"]):
                return driver
            net = net_of.get((driver, "A"))
        return None

    def first_stage(flop):
        driver = source_of(net_of.get((flop, "D")))
        return driver in domain and domain[driver] not in (None, domain[flop])

    def d_load_of(flop):
        net = net_of.get((flop, "Q"))
        return beyond_repeaters(net) if net is not None else []

    seen = set()
    for chain in range(9):
        wanted = CORE_CLOCK if chain < 8 else UTMI_CLOCK
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        net, members, faults = start, [], []
        while net is not None:
            ends = beyond_repeaters(net)
            scan_loads = [c for c, p in ends if p == "SCD" and c in domain]
            if any(c == "PIN" and p == f"scan_out[{chain}]" for c, p in ends):
                break
            if len(scan_loads) != 1:
                faults.append(f"net {net} feeds {len(scan_loads)} scan inputs and no scan_out[{chain}]")
                break
            flop = scan_loads[0]
            if flop in seen:
                faults.append(f"{flop} is in two chains or a loop")
                break
            seen.add(flop)
            members.append(flop)
            net = net_of.get((flop, "Q"))
        if start is None:
            faults.append(f"scan_in[{chain}] drives nothing")
        elif net is None:
            faults.append("ends on a flop whose Q reaches no scan_out")
        domains = {domain[f] for f in members}
        if members and domains != {wanted}:
            faults.append(f"on {sorted(map(str, domains))}, not {wanted} alone")
        if members and first_stage(members[-1]):
            faults.append(f"ends on the synchronizer first stage {members[-1]}")
        for a, b in zip(members, members[1:]):
            if first_stage(a) and (b, "D") not in d_load_of(a):
                faults.append(f"synchronizer first stage {a} shifts into {b}, not its second stage")
        report.require(f"chain {chain}", not faults and bool(members),
                       "; ".join(faults) if faults else f"{len(members)} flops on {wanted}")
    missing = [f for f in flops if f not in seen]
    report.require("chain coverage", not missing, f"{len(missing)} scan flops on no chain {missing[:3]}")


def read_plan(path):
    """The groups and cells of a spare plan."""
    if not Path(path).is_file():
        raise InputError(f"missing spare plan {path}")
    groups, cells = {}, {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "group":
            if len(fields) != 8:
                raise InputError(f"unparsed plan line: {line}")
            groups[fields[1]] = {"x": float(fields[2]), "y": float(fields[3]),
                                 "region": None if fields[4] == "-" else fields[4], "kind": fields[5]}
        elif fields and fields[0] == "cell":
            if len(fields) != 7 or fields[3] not in groups:
                raise InputError(f"unparsed plan line: {line}")
            cells[fields[1]] = {"master": fields[2], "group": fields[3], "tie": None if fields[6] == "-" else fields[6]}
    if not cells:
        raise InputError(f"{path}: no spare cells")
    return groups, cells


def check_spares(components, masters, nets, blockages, regions, plan, settings, report):
    """Spares are taken out of the chain and clock rules by their prefix; here they are counted by
    kind against the plan, each with every input on its own tie and every output open."""
    groups, cells = plan
    found = {name: c for name, c in components.items() if name.startswith(SPARE)}
    if not cells:
        report.require("spares", not found, f"none planned in the settings, {len(found)} instances carry the prefix")
        return

    base = sorted(settings["SPARE_BASE_CELLS"].split())
    dense = sorted(base + settings["SPARE_DENSE_CELLS"].split())
    tie_cell, fanout = settings["SPARE_TIE_CELL"], int(settings["SPARE_TIE_FANOUT"])
    faults = []
    for group, entry in groups.items():
        members = [c for c in cells.values() if c["group"] == group]
        mix = sorted(c["master"] for c in members if c["tie"])
        if mix != (dense if entry["kind"] == "dense" else base):
            faults.append(f"{group} holds {mix}")
        for tie in {c["tie"] for c in members if c["tie"]}:
            load = sum(1 for c in members if c["tie"] == tie
                       for direction in masters[c["master"]]["pins"].values() if direction == "INPUT")
            if tie not in cells or cells[tie]["master"] != tie_cell or load > fanout:
                faults.append(f"{tie} is no {tie_cell} or drives {load} inputs, more than {fanout}")
    report.require("spare plan", not faults, "; ".join(faults[:4]) if faults else
                   f"{len(groups)} groups of the set mixes, ties of {tie_cell} with at most {fanout} inputs each")

    kinds = sorted({c["master"] for c in cells.values()} | {c["master"] for c in found.values()})
    counts = {kind: (sum(1 for c in cells.values() if c["master"] == kind),
                     sum(1 for c in found.values() if c["master"] == kind)) for kind in kinds}
    unplanned = sorted(set(found) - set(cells))
    missing = sorted(set(cells) - set(found))
    wrong = sorted(name for name in set(found) & set(cells) if found[name]["master"] != cells[name]["master"])
    differ = [f"{kind} {have} of {want}" for kind, (want, have) in counts.items() if want != have]
    report.require("spare counts", not (differ or unplanned or missing or wrong),
                   f"{'; '.join(differ)}; unplanned {unplanned[:2]}, missing {missing[:2]}, other kind {wrong[:2]}"
                   if differ or unplanned or missing or wrong else
                   ", ".join(f"{want} {kind}" for kind, (want, _) in counts.items()))

    net_of = {(comp, pin): net for net, ends in nets.items() for comp, pin in ends}
    untied, driving = [], []
    for name, component in found.items():
        planned = cells.get(name)
        for pin, direction in masters[component["master"]]["pins"].items():
            net = net_of.get((name, pin))
            if direction == "INPUT":
                tie = planned["tie"] if planned else None
                driver = [(c, p) for c, p in nets.get(net, []) if c == tie] if tie else []
                if net is None or not driver:
                    untied.append(f"{name}/{pin} on {net or 'no net'}")
            elif direction == "OUTPUT" and net is not None:
                others = [(c, p) for c, p in nets[net] if c != name]
                if planned and not planned["tie"]:
                    others = [(c, p) for c, p in others if not c.startswith(SPARE)]
                if others:
                    driving.append(f"{name}/{pin} drives {others[0][0]}/{others[0][1]}")
    report.require("spare ties", not untied, f"{len(untied)} spare inputs on no tie of their group {untied[:3]}"
                   if untied else f"every input of {len(found)} spare instances on its group's tie")
    report.require("spare outputs", not driving, f"{len(driving)} spare outputs drive logic {driving[:3]}" if driving
                   else "spare outputs open, ties driving spare inputs only")

    hard = [rect for layer, soft, *rect in blockages if layer == "PLACEMENT" and not soft]
    misplaced = []
    for name, component in found.items():
        box = box_of(component, masters)
        region = groups[cells[name]["group"]]["region"] if name in cells else None
        if any(overlaps(box, rect) for rect in hard):
            misplaced.append(f"{name} in a placement blockage")
        elif component["region"] != region:
            misplaced.append(f"{name} in region {component['region']}, planned {region}")
        elif region is None and any(overlaps(box, area) for area in regions.values()):
            misplaced.append(f"{name} inside a unit region")
    report.require("spare places", not misplaced, "; ".join(misplaced[:3]) if misplaced else
                   "no spare in a halo, the notch or another unit's region")


def region_boxes(statements, scale):
    boxes = {}
    for statement in statements:
        found = re.match(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not found:
            raise InputError(f"unparsed region: {statement[:80]}")
        boxes[found.group(1)] = tuple(int(v) / scale for v in found.groups()[1:])
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append")
    parser.add_argument("--spares")
    parser.add_argument("-v", "--verbose", action="store_true")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef or default_lefs())
        settings = read_config(args.config)
        data = sections(args.def_file)
        components = parse_components(data["COMPONENTS"], data["scale"], masters)
        pins = parse_pins(data["PINS"], data["scale"])
        blockages = parse_blockages(data["BLOCKAGES"], data["scale"])
        special = parse_special(data["SPECIALNETS"], data["scale"])
        nets = parse_nets(data["NETS"])
        _, _, width, height = data["die"]
        unplaced = [n for n, c in components.items() if c["x"] is None]
        if unplaced:
            raise InputError(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
        if "SPARE_BASE_CELLS" in settings:
            plan = read_plan(args.spares or Path(args.def_file).parent / "spares.txt")
        else:
            plan = ({}, {})

        report = Report()
        notch = (width / 2, height / 2, width, height)
        check_settings(settings, width, height, report)
        check_utilization(components, masters, width, height, report)
        check_notch(data, components, masters, pins, blockages, special, notch, report)
        srams = sram_places(components, report)
        check_macros(components, masters, srams, width, height, report)
        check_halos(components, masters, srams, blockages, report)
        check_straps(components, masters, srams, special, report)
        check_pins(pins, width, height, report)
        check_engines(data["REGIONS"], components, masters, width, report)
        check_chains(components, masters, nets, pins, report)
        check_spares(components, masters, nets, blockages, region_boxes(data["REGIONS"], data["scale"]),
                     plan, settings, report)
    except InputError as error:
        print(f"floorplan check: cannot run: {error}", file=sys.stderr)
        return 2

    if args.verbose:
        for line in report.passed:
            print(f"pass  {line}")
    for line in report.faults:
        print(f"FAIL  {line}")
    print(f"floorplan check: {len(report.passed)} passed, {len(report.faults)} failed")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
