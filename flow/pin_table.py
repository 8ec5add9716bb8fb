#!/usr/bin/env python3
"""Pin and scan chain tables of the integration notes, from a routed DEF, its chain record and the SDC."""

import argparse
import fnmatch
import os
import re
import sys
import tkinter

MODES = ("func", "shift")
EDGE_ORDER = ("notch west", "south", "west", "north", "east", "notch south")
PIN_START = re.compile(r"^\s*- (\S+) \+ NET (\S+)")
PIN_SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_PLACE = re.compile(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
BLOCKAGE = re.compile(r"^\s*- (LAYER \S+|PLACEMENT)((?: \+ \S+)*) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


class InputError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.units = None
        self.die = None
        self.pins = {}
        blocked = {}
        section = None
        entry = []
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise InputError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                    self.die = numbers
                elif words[0] in ("PINS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] == "END" and words[1:2] == [section]:
                    if section == "PINS" and entry:
                        self.add_pin(" ".join(entry), path)
                    section = None
                    entry = []
                elif words[0] == "NETS":
                    break
                elif section == "PINS":
                    if words[0] == "-" and entry:
                        self.add_pin(" ".join(entry), path)
                        entry = []
                    entry.append(line.strip())
                elif section == "BLOCKAGES":
                    found = BLOCKAGE.match(line)
                    if found and "SOFT" not in found.group(2):
                        box = tuple(int(value) for value in found.groups()[2:])
                        blocked.setdefault(box, set()).add(found.group(1).replace("LAYER ", ""))
        if self.units is None or self.die is None:
            raise InputError(f"{path}: no UNITS or DIEAREA")
        if not self.pins:
            raise InputError(f"{path}: no PINS section")

        # the notch: the blockages at the die's north-east corner, which the routed DEF keeps for placement only
        x_max, y_max = self.die[2], self.die[3]
        corner = [box for box in blocked if box[2:] == (x_max, y_max) and box[:2] != tuple(self.die[:2])]
        if len(corner) != 1:
            raise InputError(f"{path}: expected one blockage box at the north-east corner, found {len(corner)}")
        self.notch = corner[0]
        self.notch_layers = sorted(blocked[self.notch])

    def add_pin(self, text, path):
        start = PIN_START.match(text)
        if not start:
            raise InputError(f"{path}: cannot read the pin entry {text[:80]}")
        name = start.group(1)
        if "+ SPECIAL" in text:
            return
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        shapes = PIN_SHAPE.findall(text)
        places = PIN_PLACE.findall(text)
        if not direction or len(shapes) != 1 or len(places) != 1:
            raise InputError(f"{path}: pin {name} needs one direction, one shape and one place")
        layer, *box = shapes[0]
        x, y, orient = places[0]
        if orient != "N":
            raise InputError(f"{path}: pin {name} is placed {orient}; only N is read")
        x1, y1, x2, y2 = (int(value) for value in box)
        x, y = int(x), int(y)
        self.pins[name] = {
            "direction": direction.group(1).lower(),
            "layer": layer,
            "box": (x + x1, y + y1, x + x2, y + y2),
        }

    def microns(self, value):
        return value / self.units

    def edge(self, name):
        x1, y1, x2, y2 = self.pins[name]["box"]
        notch_x, notch_y = self.notch[:2]
        die_x1, die_y1, die_x2, die_y2 = self.die
        if x1 == die_x1:
            return "west"
        if y1 == die_y1:
            return "south"
        if x2 == die_x2 and y2 <= notch_y:
            return "east"
        if y2 == die_y2 and x2 <= notch_x:
            return "north"
        if x2 == notch_x and y1 >= notch_y:
            return "notch west"
        if y2 == notch_y and x1 >= notch_x:
            return "notch south"
        raise InputError(f"pin {name} does not touch the outline")

    def centre(self, name):
        x1, y1, x2, y2 = self.pins[name]["box"]
        return self.microns((x1 + x2) / 2), self.microns((y1 + y2) / 2)


# the SDC runs in a plain Tcl interpreter whose timing commands only record what they are given,
# so that its procs, modes and variables are followed exactly as the timer would
class Constraints:

    VALUED = {"-clock", "-reference_pin", "-from", "-to", "-through", "-name", "-period", "-waveform",
              "-lib_cell", "-pin", "-from_pin", "-library"}

    def __init__(self, path, mode, ports):
        self.ports = ports
        self.clocks = {}
        self.cases = {}
        self.delays = {}
        self.drivers = {}
        self.loads = {}
        self.exceptions = {}
        self.tcl = tkinter.Tcl()
        self.tcl.setvar("env(TIMING_MODE)", mode)
        for name, action in (
            ("get_ports", self.get_ports), ("all_inputs", self.all_inputs), ("all_outputs", self.all_outputs),
            ("get_clocks", self.get_clocks), ("create_clock", self.create_clock),
            ("set_case_analysis", self.set_case_analysis), ("set_driving_cell", self.set_driving_cell),
            ("set_load", self.set_load), ("set_input_delay", self.set_input_delay),
            ("set_output_delay", self.set_output_delay), ("set_max_delay", self.set_max_delay),
            ("set_min_delay", self.set_min_delay), ("set_false_path", self.set_false_path),
            ("set_multicycle_path", self.set_multicycle_path), ("at_mean_arrival", self.at_mean_arrival),
            ("mean_clock_arrival", self.mean_clock_arrival), ("source", self.source),
            ("set_clock_uncertainty", self.ignore), ("set_timing_derate", self.ignore),
            ("set_propagated_clock", self.ignore),
        ):
            if name == "source":
                self.tcl.eval("rename source ::tcl_source")
            self.tcl.createcommand(name, self.guarded(action))
        self.failure = None
        try:
            self.tcl.eval(f"::tcl_source {{{path}}}")
        except tkinter.TclError as error:
            # an error raised inside a command reaches Tcl without its text, which guarded keeps
            trace = str(self.tcl.eval("set ::errorInfo")).splitlines()
            lines = [number for number, line in enumerate(trace) if "while executing" in line or "invoked from" in line]
            where = trace[lines[0] + 1].strip() if lines and lines[0] + 1 < len(trace) else ""
            raise InputError(f"{path} in {mode}: {self.failure or error} at {where}") from None

    def guarded(self, action):
        def run(*arguments):
            try:
                return action(*arguments)
            except Exception as error:
                self.failure = str(error)
                raise
        return run

    def options(self, arguments):
        found = {}
        rest = []
        words = [str(argument) for argument in arguments]
        index = 0
        while index < len(words):
            word = words[index]
            if word in self.VALUED:
                found[word] = words[index + 1]
                index += 2
            elif word.startswith("-") and not re.match(r"^-\d", word):
                found[word] = True
                index += 1
            else:
                rest.append(word)
                index += 1
        return found, rest

    def objects(self, text, kind):
        names = []
        for item in self.tcl.splitlist(text):
            item = str(item)
            if not item.startswith(kind + ":"):
                raise tkinter.TclError(f"expected {kind}s, got {item}")
            names.append(item[len(kind) + 1:])
        return names

    def tagged(self, text):
        return [str(item) for item in self.tcl.splitlist(text)]

    def get_ports(self, *arguments):
        options, patterns = self.options(arguments)
        found = []
        for text in patterns:
            for pattern in self.tcl.splitlist(text):
                pattern = str(pattern)
                regex = fnmatch.translate(pattern.replace("[", "\0").replace("]", "\1"))
                regex = regex.replace("\0", r"\[").replace("\1", r"\]")
                matches = [name for name in self.ports if re.match(regex, name)]
                if not matches:
                    raise tkinter.TclError(f"get_ports: no port matches {pattern}")
                found += [f"port:{name}" for name in matches]
        return tuple(found)

    def all_inputs(self, *arguments):
        return tuple(f"port:{name}" for name, pin in self.ports.items() if pin["direction"] in ("input", "inout"))

    def all_outputs(self, *arguments):
        return tuple(f"port:{name}" for name, pin in self.ports.items() if pin["direction"] in ("output", "inout"))

    def get_clocks(self, *arguments):
        names = []
        for text in arguments:
            for name in self.tcl.splitlist(text):
                if str(name) not in self.clocks:
                    raise tkinter.TclError(f"get_clocks: no clock {name}")
                names.append(f"clock:{name}")
        return tuple(names)

    def create_clock(self, *arguments):
        options, rest = self.options(arguments)
        ports = self.objects(rest[0], "port") if rest else []
        name = options.get("-name", ports[0] if ports else None)
        if name is None or "-period" not in options:
            raise tkinter.TclError("create_clock needs a name and a period")
        self.clocks[name] = {"period": float(options["-period"]), "ports": ports}
        return ""

    def set_case_analysis(self, value, ports):
        for name in self.objects(ports, "port"):
            self.cases[name] = str(value)
        return ""

    def set_driving_cell(self, *arguments):
        options, rest = self.options(arguments)
        for name in self.objects(rest[-1], "port"):
            self.drivers[name] = options["-lib_cell"]
        return ""

    def set_load(self, *arguments):
        options, rest = self.options(arguments)
        for name in self.objects(rest[-1], "port"):
            self.loads[name] = float(rest[0])
        return ""

    def port_delay(self, kind, arguments):
        options, rest = self.options(arguments)
        if len(rest) != 2 or "-clock" not in options:
            raise tkinter.TclError(f"{kind}: expected a clock, a delay and ports")
        clock = self.objects(options["-clock"], "clock")[0] if ":" in options["-clock"] else options["-clock"]
        reference = "mean" if options.get("-reference_pin") == "mean-arrival" else "pin"
        if "-reference_pin" in options and reference == "pin":
            raise tkinter.TclError(f"{kind}: reference pin {options['-reference_pin']} is not read")
        sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
        for name in self.objects(rest[1], "port"):
            table = self.delays.setdefault(name, {"kind": kind, "by_clock": {}})
            if table["kind"] != kind:
                raise tkinter.TclError(f"{name} has both input and output delays")
            for side in sides:
                if "-add_delay" not in options:
                    for entry in table["by_clock"].values():
                        entry.pop(side, None)
                entry = table["by_clock"].setdefault((clock, reference), {})
                entry[side] = float(rest[0])
        return ""

    def set_input_delay(self, *arguments):
        return self.port_delay("input", arguments)

    def set_output_delay(self, *arguments):
        return self.port_delay("output", arguments)

    def exception(self, kind, arguments):
        options, rest = self.options(arguments)
        check = "hold" if "-hold" in options else "setup" if "-setup" in options else None
        for key, side in (("-from", "from"), ("-to", "to"), ("-through", "through")):
            for item in self.tagged(options.get(key, "")):
                if not item.startswith("port:"):
                    continue
                if kind == "false path":
                    label = f"no {check} check" if check else "false path"
                else:
                    label = f"{kind} {format_time(float(rest[0]))} {side} the pin"
                    label += f" ({check})" if check else ""
                self.exceptions.setdefault(item[5:], []).append(label)
        return ""

    def set_max_delay(self, *arguments):
        return self.exception("max delay", arguments)

    def set_min_delay(self, *arguments):
        return self.exception("min delay", arguments)

    def set_false_path(self, *arguments):
        return self.exception("false path", arguments)

    def set_multicycle_path(self, *arguments):
        return self.exception("multicycle", arguments)

    def at_mean_arrival(self, clock):
        return ("-clock", str(clock), "-reference_pin", "mean-arrival")

    def mean_clock_arrival(self, *arguments):
        raise tkinter.TclError("mean_clock_arrival gives a number only on a layout, so no table can be made from it")

    def source(self, path):
        # the clock-arrival helper is stood in for by at_mean_arrival above; nothing else may be sourced
        with open(path) as stream:
            if "proc at_mean_arrival" not in stream.read():
                raise tkinter.TclError(f"source {path}: only the clock-arrival helper can be followed")
        return ""

    def ignore(self, *arguments):
        return ""

    def budget(self, name):
        for clock, setting in self.clocks.items():
            if name in setting["ports"]:
                return f"clock, period {format_time(setting['period'])}"
        if name in self.cases:
            return f"held at {self.cases[name]}"
        parts = []
        for (clock, reference), entry in self.delays.get(name, {"by_clock": {}})["by_clock"].items():
            if entry:
                limits = " / ".join(format_time(entry[side]) if side in entry else "none" for side in ("max", "min"))
                parts.append(f"{limits}, ``{clock}`` {reference}")
        for label in self.exceptions.get(name, []):
            parts.append(label)
        return " and ".join(parts) if parts else "untimed"

    def drive(self, name, direction):
        if direction == "input":
            return f"``{self.drivers[name]}``" if name in self.drivers else "none"
        # loads are in the Liberty unit, pF
        return f"{format_time(self.loads[name] * 1000)} fF" if name in self.loads else "none"


def format_time(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def read_chains(path):
    with open(path) as stream:
        lines = [line.split() for line in stream if line.strip()]
    if not lines or lines[0][:3] != ["chain", "domain", "flops"]:
        raise InputError(f"{path}: not a chain record (header chain domain flops first last)")
    chains = []
    for words in lines[1:]:
        if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
            raise InputError(f"{path}: cannot read the line {' '.join(words)}")
        chains.append({"chain": int(words[0]), "clock": words[1], "flops": int(words[2])})
    if not chains:
        raise InputError(f"{path}: no chains")
    return chains


def bit_order(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def list_table(header, rows, widths):
    lines = [f".. list-table:: {header[0]}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header[1]] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--chains", required=True, help="chain record of the same layout")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--pins", required=True, help="pin table to write")
    parser.add_argument("--chain-table", required=True, help="chain table to write")
    parser.add_argument("--layout", required=True, help="run name of the layout, for the tables")
    arguments = parser.parse_args()

    try:
        layout = Layout(arguments.def_path)
        modes = {mode: Constraints(arguments.sdc, mode, layout.pins) for mode in MODES}
        chains = read_chains(arguments.chains)
        edges = {name: layout.edge(name) for name in layout.pins}
    except (InputError, OSError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 2

    # every chain on its own scan_in and scan_out bit
    numbers = sorted(chain["chain"] for chain in chains)
    scan_bits = sorted(bit_order(name)[1] for name in layout.pins if bit_order(name)[0] == "scan_in")
    if numbers != list(range(len(chains))) or numbers != scan_bits:
        print(f"pin_table: chains {numbers} do not match the scan_in bits {scan_bits} of the DEF", file=sys.stderr)
        return 1
    for chain in chains:
        ports = modes["shift"].clocks.get(chain["clock"], {}).get("ports", [])
        if chain["clock"] not in ports:
            print(f"pin_table: chain {chain['chain']} is on {chain['clock']}, which is no clock port", file=sys.stderr)
            return 1

    source = f"{os.path.basename(arguments.def_path)} and {os.path.basename(arguments.chains)} of {arguments.layout}"
    stamp = f'.. generated by "make pin-table RUN={arguments.layout}" (flow/pin_table.py) from {source} ' \
        f'and {arguments.sdc}; do not edit'

    rows = []
    ordered = sorted(layout.pins, key=lambda name: (
        EDGE_ORDER.index(edges[name]),
        layout.centre(name)[0] if edges[name] in ("south", "north", "notch south") else layout.centre(name)[1]))
    for name in ordered:
        pin = layout.pins[name]
        x, y = layout.centre(name)
        rows.append([f"``{name}``", {"input": "in", "output": "out"}.get(pin["direction"], pin["direction"]),
                     edges[name], pin["layer"], f"{x:.2f}", f"{y:.2f}",
                     modes["func"].budget(name), modes["shift"].budget(name),
                     modes["func"].drive(name, pin["direction"])])
    header = ["Signal pins, centres in um, budgets as maximum / minimum delay in ns",
              ["pin", "dir", "edge", "layer", "x", "y", "``func``", "``shift``", "driver or load"]]
    with open(arguments.pins, "w") as stream:
        stream.write("\n".join([stamp, ""] + list_table(header, rows, [20, 5, 9, 8, 8, 8, 16, 16, 10])) + "\n")

    rows = [[str(chain["chain"]), f"``scan_in[{chain['chain']}]``", f"``scan_out[{chain['chain']}]``",
             f"``{chain['clock']}``", f"{chain['flops']:,}"] for chain in sorted(chains, key=lambda c: c["chain"])]
    rows.append(["all", "", "", "", f"{sum(chain['flops'] for chain in chains):,}"])
    header = [f"Scan chains of layout ``{arguments.layout}``", ["chain", "input", "output", "clock", "flops"]]
    with open(arguments.chain_table, "w") as stream:
        stream.write("\n".join([stamp, ""] + list_table(header, rows, [10, 22, 22, 22, 24])) + "\n")

    print(f"pin_table: {len(rows) - 1} chains and {len(ordered)} pins, notch at "
          f"({layout.microns(layout.notch[0]):.2f}, {layout.microns(layout.notch[1]):.2f}) "
          f"blocked on {', '.join(layout.notch_layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
