"""Readers of the layout's files and of the hand-off views, shared by the hand-off scripts."""

import re
from pathlib import Path


class InputError(Exception):
    pass


def plain(name):
    """A name without the escapes of DEF, SPEF or Verilog, so that the three compare."""
    return name.replace("\\", "").strip()


def read(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"no file {path}")
    return path.read_text()


# SPEF

def spef_summary(path):
    """Design name, capacitance unit in pF, the nets with parasitics and their total capacitance in pF."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"no parasitics at {path}")
    design, unit, names, nets, total = None, None, {}, set(), 0.0
    in_map = False
    with path.open() as text:
        for line in text:
            if line.startswith("*D_NET"):
                words = line.split()
                nets.add(names.get(words[1], plain(words[1])))
                total += float(words[2])
            elif in_map:
                if line.startswith("*NAME_MAP") or not line.strip():
                    continue
                words = line.split()
                if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                    names[words[0]] = plain(words[1])
                else:
                    in_map = False
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*C_UNIT"):
                words = line.split()
                scale = {"PF": 1.0, "FF": 1e-3}.get(words[2].upper())
                if scale is None:
                    raise InputError(f"{path}: capacitance unit {words[2]}")
                unit = float(words[1]) * scale
    if design is None or unit is None or not nets:
        raise InputError(f"{path} has no *DESIGN, *C_UNIT or nets")
    return design, unit, nets, total * unit


# DEF

def def_section(path, name):
    """The lines of one section of a DEF file, between its head and END line."""
    lines, inside = [], False
    with Path(path).open() as text:
        for line in text:
            if inside:
                if line.startswith(f"END {name}"):
                    return lines
                lines.append(line)
            elif line.startswith(f"{name} "):
                inside = True
    raise InputError(f"{path} has no {name} section")


def def_nets(path):
    """{net: whether it is routed} of the DEF's signal nets."""
    found, name = {}, None
    for line in def_section(path, "NETS"):
        words = line.split()
        if words[:1] == ["-"]:
            name = plain(words[1])
            found[name] = False
        if name is not None and "ROUTED" in words:
            found[name] = True
        if line.rstrip().endswith(";"):
            name = None
    return found


def def_components(path):
    """{instance: master} of the DEF's components."""
    found = {}
    for line in def_section(path, "COMPONENTS"):
        words = line.split()
        if words[:1] == ["-"]:
            found[plain(words[1])] = words[2]
    return found


# Verilog, as the layout tool writes a flat netlist

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*([^()]*?)\s*\)")
STATEMENT = re.compile(rf"^\s*({IDENTIFIER})\s*({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(rf"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*({IDENTIFIER})\s*$", re.S)


def verilog_module(path):
    """Ports {bit: direction}, wires, assigns {left: right} and instances {name: (master, {pin: net})}."""
    text = re.sub(r"//[^\n]*", "", read(path))
    start = re.search(r"\bmodule\s+(\S+)\s*\(.*?\)\s*;", text, re.S)
    end = text.rfind("endmodule")
    if not start or end < start.end():
        raise InputError(f"{path}: no module")
    ports, wires, assigns, instances = {}, set(), {}, {}
    for statement in text[start.end():end].split(";"):
        if not statement.strip():
            continue
        declared = DECLARATION.match(statement)
        if declared:
            kind, high, low, name = declared.groups()
            name = plain(name)
            bits = [name] if high is None else [f"{name}[{index}]" for index in
                                                range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            for bit in bits:
                if kind == "wire":
                    wires.add(bit)
                else:
                    ports[bit] = kind
            continue
        if statement.strip().startswith("assign "):
            left, _, right = statement.strip()[len("assign "):].partition("=")
            assigns[plain(left)] = plain(right)
            continue
        instance = STATEMENT.match(statement)
        if not instance:
            raise InputError(f"{path}: unparsed statement '{' '.join(statement.split())[:120]}'")
        master, name, body = instance.groups()
        connections = {plain(pin): " ".join(plain(net).split()) for pin, net in CONNECTION.findall(body)}
        if CONNECTION.sub("", body).replace(",", "").strip():
            raise InputError(f"{path}: unparsed connections of {plain(name)}")
        if plain(name) in instances:
            raise InputError(f"{path}: instance {plain(name)} twice")
        instances[plain(name)] = (plain(master), connections)
    return ports, wires, assigns, instances


def netlist_nets(ports, wires, assigns):
    """The nets as the layout names them: every wire, and every port bit that is not an alias of a wire."""
    return wires | {bit for bit in ports if bit not in assigns}


# LEF

def lef_macros(path):
    """{macro: body} of a LEF file."""
    return dict(re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", read(path), re.M | re.S))


def lef_pins(body):
    """{pin: body} of one macro."""
    return dict(re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S))


def supply_pins(lefs):
    """{macro: {pin: POWER or GROUND}} over the LEF files."""
    found = {}
    for lef in lefs:
        for macro, body in lef_macros(lef).items():
            found[macro] = {}
            for pin, pin_body in lef_pins(body).items():
                use = re.search(r"^\s*USE (POWER|GROUND)\s*;", pin_body, re.M)
                if use:
                    found[macro][pin] = use[1]
    return found


def pin_antennas(pin_body):
    """{keyword: [(value, layer)]} of one pin's antenna statements."""
    found = {}
    for keyword, value, layer in re.findall(r"^\s*(ANTENNA\w+AREA|ANTENNAMAX\w+CAR)\s+(\S+)(?:\s+LAYER\s+(\S+))?\s*;",
                                            pin_body, re.M):
        found.setdefault(keyword, []).append((float(value), layer))
    return found
