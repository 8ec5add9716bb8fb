#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import tomllib
import traceback
from collections import defaultdict, deque
from itertools import product
from pathlib import Path

MODE_CONSTANTS = {"scan_mode": 0, "scan_en": 0}
CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", "GCLK", ("GATE", "SCE"))}
# each macro port counts as a register on its own clock pin, and the BIST clocks must be tied off
MACROS = {"RM_IHPSG13_2P_512x16_c2_bm_bist": {"A_": "A_CLK", "B_": "B_CLK"}}
TIED_MACRO_PINS = ("A_BIST_CLK", "B_BIST_CLK")
IGNORED = {"$check", "$assert", "$assume", "$cover", "$live", "$fair", "$print", "$scopeinfo"}
BITWISE = {"$not", "$pos", "$and", "$or", "$xor", "$xnor"}
COMBINATIONAL = BITWISE | {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not",
    "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$eq",
    "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor",
    "$pow", "$mux", "$pmux", "$bmux", "$bwmux", "$demux", "$bweqx", "$concat", "$slice"}
EVALUATED = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$reduce_or", "$reduce_bool", "$logic_not",
             "$reduce_and", "$logic_and", "$logic_or", "$eq", "$ne", "$mux"}
# register type: asynchronous pins, sampled pins
REGISTERS = {
    "$dff": ((), ("D",)), "$dffe": ((), ("D", "EN")),
    "$sdff": ((), ("D", "SRST")), "$sdffe": ((), ("D", "SRST", "EN")), "$sdffce": ((), ("D", "SRST", "EN")),
    "$adff": (("ARST",), ("D",)), "$adffe": (("ARST",), ("D", "EN")),
    "$aldff": (("ALOAD",), ("D",)), "$aldffe": (("ALOAD",), ("D", "EN")),
    "$dffsr": (("SET", "CLR"), ("D",)), "$dffsre": (("SET", "CLR"), ("D", "EN")),
}
LITERALS = {"0": 0, "1": 1}


class CheckError(Exception):
    pass


def number(text):
    return int(text, 2) if isinstance(text, str) else int(text)


def glob_pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


# elaboration

def elaborate(design_file, root, liberty, work, timeout):
    design = json.loads(design_file.read_text())
    top = design.get("top")
    files = design.get("files") or []
    if not top or not files:
        raise CheckError(f"{design_file} names no top or no files")
    missing = [name for name in files if not (root / name).is_file()]
    if missing:
        raise CheckError(f"missing design files: {' '.join(missing)}")
    clocks = [clock["port"] for clock in design.get("clocks", [])]
    resets = {entry["port"]: 0 if entry.get("active", "low") == "low" else 1
              for entry in [design.get("reset", {})] + design.get("more_resets", []) if "port" in entry}
    if not clocks or not resets:
        raise CheckError(f"{design_file} gives no clock or no reset port")

    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "elaborated.json"
    netlist.unlink(missing_ok=True)
    includes = " ".join(f"-I {root / folder}" for folder in design.get("inc", []))
    script = [f"read_liberty -lib {path}" for path in liberty]
    # the check reads registers and their resets; the RTL's property assertions use forms that
    # this front end does not elaborate, and they hold no register
    script += [f"read_slang --ignore-assertions --top {top} {includes} " + " ".join(str(root / name) for name in files),
               f"hierarchy -top {top}", "proc", "flatten", "opt_clean", f"write_json {netlist}"]
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(work / "elaborate.log"), "-p", "; ".join(script)],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"elaboration did not finish in {timeout} s")
    except FileNotFoundError:
        raise CheckError("yosys is not on the PATH")
    if result.returncode != 0 or not netlist.is_file():
        log = (work / "elaborate.log").read_text(errors="replace") if (work / "elaborate.log").is_file() else ""
        errors = [line for line in log.splitlines() if ": error:" in line or line.startswith("ERROR")]
        raise CheckError(f"elaboration failed ({result.returncode}), see {work / 'elaborate.log'}\n"
                         + "\n".join(errors[:20] or [(result.stderr or result.stdout)[-2000:]]))
    modules = json.loads(netlist.read_text())["modules"]
    if top not in modules:
        raise CheckError(f"elaborated netlist has no module {top}")
    return modules[top], clocks, resets


# netlist model

class Design:
    def __init__(self, module, clocks, resets):
        self.clocks, self.resets = clocks, resets
        self.port_bits = {}
        self.driver = {}
        self.outputs = set()
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.drive(bit, ("port", name))
            else:
                self.outputs.update(port["bits"])
            self.port_bits[name] = port["bits"]
        for name in list(clocks) + list(resets):
            if name not in self.port_bits:
                raise CheckError(f"top has no port {name}")

        self.comb = []
        self.registers = {}
        self.gates = {}
        self.fanin = {}
        self.fanout = defaultdict(list)
        self.comb_readers = defaultdict(set)
        self.literal_cells = []
        self.readers = defaultdict(list)
        for name, cell in module["cells"].items():
            kind = cell["type"]
            label = name.replace("$driver$", "")
            if kind in IGNORED:
                continue
            if kind in COMBINATIONAL:
                self.add_comb(name, cell)
            elif kind in REGISTERS:
                self.add_register(label, cell)
            elif kind in CLOCK_GATES:
                clock, output, enables = CLOCK_GATES[kind]
                self.gates[label] = cell["connections"][clock][0]
                self.drive(cell["connections"][output][0], ("gate", label))
                for pin in enables:
                    for bit in cell["connections"][pin]:
                        self.readers[bit].append(("enable", label, None))
            elif kind in MACROS:
                self.add_macro(label, cell, MACROS[kind])
            else:
                raise CheckError(f"cell {label} of type {kind} is not understood")
        if not self.registers:
            raise CheckError("the design holds no register")

    def drive(self, bit, source):
        if isinstance(bit, str):
            return
        if bit in self.driver:
            raise CheckError(f"net bit {bit} has two drivers: {self.driver[bit]} and {source}")
        self.driver[bit] = source

    def add_comb(self, name, cell):
        params = {key: number(value) for key, value in cell["parameters"].items()}
        pins = cell["connections"]
        outputs = [pin for pin, way in cell["port_directions"].items() if way == "output"]
        inputs = [pin for pin, way in cell["port_directions"].items() if way == "input"]
        record = (name, cell["type"], params, pins, outputs)
        self.comb.append(record)
        if cell["type"] in EVALUATED:
            index = len(self.comb) - 1
            if any(bit in ("0", "1") for pin in inputs for bit in pins[pin]):
                self.literal_cells.append(index)
            width = len(pins[outputs[0]])
            for pin in inputs:
                signed = params.get(pin + "_SIGNED")
                for place, bit in enumerate(pins[pin]):
                    if isinstance(bit, str):
                        continue
                    # a data bit of a bitwise cell or a multiplexer settles one output bit only
                    one = pin in ("A", "B") and cell["type"] in BITWISE | {"$mux"} and place < width \
                        and not (signed and place == len(pins[pin]) - 1)
                    self.comb_readers[bit].add((index, place if one else None))
        for pin in outputs:
            for index, bit in enumerate(pins[pin]):
                self.drive(bit, ("comb", len(self.comb) - 1, index))
                sources = [source for source in self.bit_inputs(record, inputs, index) if not isinstance(source, str)]
                self.fanin[bit] = sources
                for source in sources:
                    self.fanout[source].append(bit)

    @staticmethod
    def bit_inputs(record, inputs, index):
        _, kind, params, pins, _ = record
        width = params.get("WIDTH", params.get("Y_WIDTH", 1))
        if kind in BITWISE:
            found = []
            for pin in inputs:
                bits = pins[pin]
                if index < len(bits):
                    found.append(bits[index])
                elif params.get(pin + "_SIGNED") and bits:
                    found.append(bits[-1])
            return found
        if kind == "$mux":
            return [pins["A"][index], pins["B"][index]] + pins["S"]
        if kind == "$bwmux":
            return [pins["A"][index], pins["B"][index], pins["S"][index]]
        if kind == "$pmux":
            return [pins["A"][index]] + pins["B"][index::width] + pins["S"]
        return [bit for pin in inputs for bit in pins[pin]]

    def add_register(self, label, cell):
        asynchronous, sampled = REGISTERS[cell["type"]]
        params = cell["parameters"]
        pins = cell["connections"]
        register = {"name": label, "type": cell["type"], "clock": pins["CLK"][0], "params": params,
                    "pins": pins, "async": asynchronous, "q": pins["Q"]}
        if cell["type"] in ("$aldff", "$aldffe") and any(bit not in ("0", "1") for bit in pins["AD"]):
            raise CheckError(f"register {label} loads a variable value asynchronously")
        self.registers[label] = register
        for bit in pins["Q"]:
            self.drive(bit, ("register", label))
        for pin in asynchronous:
            for index, bit in enumerate(pins[pin]):
                self.readers[bit].append(("async", label, (pin, index)))
        for pin in sampled:
            for bit in pins[pin]:
                self.readers[bit].append(("sample", label, None))

    def add_macro(self, label, cell, ports):
        pins = cell["connections"]
        claimed = set(TIED_MACRO_PINS)
        for prefix, clock in ports.items():
            name = f"{label}/{prefix[0]}"
            members = [pin for pin in pins if pin.startswith(prefix) and pin not in TIED_MACRO_PINS]
            claimed.update(members)
            outputs = [bit for pin in members if cell["port_directions"][pin] == "output" for bit in pins[pin]]
            self.registers[name] = {"name": name, "type": cell["type"], "clock": pins[clock][0], "async": (),
                                    "q": outputs, "tied": [pins[pin][0] for pin in TIED_MACRO_PINS if pin in pins]}
            for bit in outputs:
                self.drive(bit, ("register", name))
            for pin in members:
                if pin != clock and cell["port_directions"][pin] == "input":
                    for bit in pins[pin]:
                        self.readers[bit].append(("sample", name, None))
        if set(pins) - claimed:
            raise CheckError(f"macro {label} has pins outside its ports: {' '.join(sorted(set(pins) - claimed))}")

    # static values

    def settle(self, levels, base=None):
        value = dict(base or {})
        queue = deque()
        if base is None:
            queue.extend(("comb", (index, None)) for index in self.literal_cells)
            queue.extend(("register", name) for name, register in self.registers.items() if register["async"])
        changed = []
        for name, level in levels.items():
            for bit in self.port_bits.get(name, []):
                if value.get(bit) is None:
                    value[bit] = level
                    changed.append(bit)
        while True:
            for bit in changed:
                queue.extend(("comb", reader) for reader in self.comb_readers[bit])
                queue.extend(("register", label) for role, label, _ in self.readers[bit] if role == "async")
            if not queue:
                return value
            kind, item = queue.popleft()
            changed = self.evaluate(*item, value) if kind == "comb" else self.force(self.registers[item], value)

    def evaluate(self, index, position, value):
        pins = self.comb[index][3]
        output = pins[self.comb[index][4][0]]
        changed = []
        for place in range(len(output)) if position is None else [position]:
            bit = output[place]
            if isinstance(bit, str) or value.get(bit) is not None:
                continue
            result = self.output_bit(self.comb[index], place, value)
            if result is not None:
                value[bit] = result
                changed.append(bit)
        return changed

    @staticmethod
    def output_bit(record, place, value):
        _, kind, params, pins, _ = record

        def level(bit):
            return value.get(bit) if not isinstance(bit, str) else LITERALS.get(bit)

        def extended(pin, index):
            bits = pins[pin]
            if index < len(bits):
                return level(bits[index])
            return level(bits[-1]) if params.get(pin + "_SIGNED") and bits else 0

        def any_one(pin):
            levels = [level(bit) for bit in pins[pin]]
            return 1 if 1 in levels else (0 if all(item == 0 for item in levels) else None)

        if kind == "$mux":
            select = level(pins["S"][0])
            first, second = level(pins["A"][place]), level(pins["B"][place])
            return first if select == 0 else second if select == 1 else (first if first == second else None)
        if kind in ("$not", "$pos"):
            first = extended("A", place)
            return None if first is None else (1 - first if kind == "$not" else first)
        if kind in ("$and", "$or", "$xor", "$xnor"):
            first, second = extended("A", place), extended("B", place)
            if kind == "$and":
                return 0 if 0 in (first, second) else (1 if first == second == 1 else None)
            if kind == "$or":
                return 1 if 1 in (first, second) else (0 if first == second == 0 else None)
            if None in (first, second):
                return None
            return first ^ second if kind == "$xor" else 1 - (first ^ second)
        if place > 0:
            return 0
        if kind in ("$reduce_or", "$reduce_bool", "$logic_not"):
            found = any_one("A")
            return found if kind != "$logic_not" or found is None else 1 - found
        if kind == "$reduce_and":
            levels = [level(bit) for bit in pins["A"]]
            return 0 if 0 in levels else (1 if None not in levels else None)
        if kind in ("$logic_and", "$logic_or"):
            first, second = any_one("A"), any_one("B")
            stop = 0 if kind == "$logic_and" else 1
            return stop if stop in (first, second) else (first if first == second else None)
        size = max(len(pins["A"]), len(pins["B"]))
        pairs = [(extended("A", index), extended("B", index)) for index in range(size)]
        if any(None not in pair and pair[0] != pair[1] for pair in pairs):
            same = 0
        elif all(None not in pair for pair in pairs):
            same = 1
        else:
            return None
        return same if kind == "$eq" else 1 - same

    def force(self, register, value):
        pins, params, changed = register.get("pins"), register.get("params"), []
        for pin in register["async"]:
            for index, bit in enumerate(pins[pin]):
                level = value.get(bit) if not isinstance(bit, str) else int(bit) if bit in "01" else None
                if level is None or level != self.active_level(register, pin):
                    continue
                targets = pins["Q"] if len(pins[pin]) == 1 else [pins["Q"][index]]
                for position, target in enumerate(targets):
                    reset = self.reset_value(register, pin, index if len(pins[pin]) > 1 else position)
                    if reset is not None and value.get(target) is None:
                        value[target] = reset
                        changed.append(target)
        return changed

    @staticmethod
    def active_level(register, pin):
        polarity = {"ARST": "ARST_POLARITY", "ALOAD": "ALOAD_POLARITY", "SET": "SET_POLARITY",
                    "CLR": "CLR_POLARITY"}[pin]
        return number(register["params"][polarity])

    @staticmethod
    def reset_value(register, pin, index):
        if pin == "SET":
            return 1
        if pin == "CLR":
            return 0
        if pin == "ALOAD":
            bit = register["pins"]["AD"][index]
            return int(bit)
        text = register["params"]["ARST_VALUE"]
        return int(text[::-1][index]) if isinstance(text, str) else (int(text) >> index) & 1

    def live_fanin(self, bit, fixed):
        _, index, place = self.driver[bit]
        _, kind, _, pins, _ = self.comb[index]
        if kind == "$mux":
            select = pins["S"][0]
            select = LITERALS.get(select) if isinstance(select, str) else fixed.get(select)
            if select is not None:
                return [pins["B" if select else "A"][place]]
        return self.fanin[bit]

    # tracing

    def trace_clock(self, register):
        bit, gates = register["clock"], []
        while True:
            source = self.driver.get(bit)
            if source and source[0] == "port" and source[1] in self.clocks:
                return source[1], gates
            if source and source[0] == "gate":
                gates.append(source[1])
                bit = self.gates[source[1]]
                continue
            if source is None:
                origin = "an undriven net"
            elif source[0] == "comb":
                origin = f"logic ({self.comb[source[1]][0]})"
            else:
                origin = f"{'input' if source[0] == 'port' else 'register'} {source[1]}"
            raise CheckError(f"clock of {register['name']} comes from {origin}, not from a clock port")

    def trace_reset(self, register, fixed):
        for tied in register.get("tied", []):
            if not isinstance(tied, str) and fixed.get(tied) is None:
                raise CheckError(f"{register['name']} has a BIST clock that is not tied off")
        stack = [bit for pin in register["async"] for bit in register["pins"][pin]]
        seen = set()
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in seen or fixed.get(bit) is not None:
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None:
                raise CheckError(f"reset of {register['name']} reaches an undriven net")
            if source[0] == "port" and source[1] not in self.resets:
                raise CheckError(f"reset of {register['name']} reaches input {source[1]}, which is no reset")
            if source[0] == "comb":
                stack.extend(self.fanin[bit])
            elif source[0] == "gate":
                raise CheckError(f"reset of {register['name']} reaches the gated clock {source[1]}")


# crossings

def affected(design, reset, before, after):
    marked = set(design.port_bits[reset])
    cleared, hit = set(), defaultdict(set)
    queue = deque(marked)
    while queue:
        bit = queue.popleft()
        for target in design.fanout[bit]:
            if target in marked or (before.get(target) is not None and before.get(target) == after.get(target)):
                continue
            marked.add(target)
            queue.append(target)
        for kind, label, where in design.readers[bit]:
            if kind == "sample":
                hit[label].add(bit)
            elif kind == "enable":
                hit[("gate", label)].add(bit)
            else:
                register = design.registers[label]
                if after.get(bit) is not None and after[bit] != design.active_level(register, where[0]):
                    continue
                cleared.add(label)
                for target in register["q"]:
                    if target not in marked:
                        marked.add(target)
                        queue.append(target)
    return marked, cleared, hit


def sources_of(design, bits, marked, fixed):
    found, seen, stack = set(), set(), list(bits)
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        source = design.driver[bit]
        if source[0] in ("port", "register"):
            found.add(source[1])
        elif source[0] == "comb":
            stack.extend(fanin for fanin in design.live_fanin(bit, fixed) if fanin in marked)
    return found


def synchronizer(design, register, clock_of):
    if register["type"] not in ("$adff", "$aldff"):
        return False
    reset = register["pins"][register["async"][0]]
    for bit in register["pins"]["D"]:
        source = design.driver.get(bit, ("",))
        if source[0] != "register" and not (source[0] == "port" and source[1] in design.resets):
            return False
    for bit in register["q"]:
        readers = design.readers[bit]
        if bit in design.outputs or design.fanout[bit] or not readers:
            return False
        for kind, label, _ in readers:
            following = design.registers[label]
            if kind != "sample" or clock_of[label] != clock_of[register["name"]] \
                    or bit not in following.get("pins", {}).get("D", []) \
                    or following.get("pins", {}).get(following["async"][0] if following["async"] else "", []) != reset:
                return False
    return True


def load_exceptions(path):
    if path is None:
        return []
    try:
        entries = tomllib.loads(path.read_text()).get("exception", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    exceptions = []
    for position, entry in enumerate(entries, 1):
        if set(entry) - {"sampler", "source", "resets", "reason"} or not all(
                isinstance(entry.get(key), str) and entry[key].strip() for key in ("sampler", "source", "reason")):
            raise CheckError(f"{path}: exception {position} needs sampler, source and reason and nothing else")
        if not isinstance(entry.get("resets", []), list):
            raise CheckError(f"{path}: resets of exception {position} must be a list")
        exceptions.append({"entry": entry, "sampler": glob_pattern(entry["sampler"]),
                           "source": glob_pattern(entry["source"]), "resets": entry.get("resets"), "used": set()})
    return exceptions


def check(design, exceptions):
    fixed = design.settle(MODE_CONSTANTS)
    clock_of, gates_of = {}, {}
    for name, register in design.registers.items():
        clock_of[name], gates_of[name] = design.trace_clock(register)
        design.trace_reset(register, fixed)
    behind = defaultdict(list)
    for name, gates in gates_of.items():
        for gate in gates:
            behind[gate].append(name)

    counts = defaultdict(int)
    for clock in clock_of.values():
        counts[clock] += 1
    print(f"reset domains: {len(design.registers)} registers ("
          + ", ".join(f"{clock} {counts[clock]}" for clock in design.clocks) + "), raw resets "
          + " ".join(design.resets))

    settled = {}
    names = list(design.resets)
    for levels in product((0, 1), repeat=len(names)):
        settled[levels] = design.settle(dict(zip(names, levels)), fixed)

    findings, synchronized, excepted, other_clock = set(), set(), set(), set()
    for position, reset in enumerate(names):
        active = design.resets[reset]
        for others in product((0, 1), repeat=len(names) - 1):
            levels = list(others)
            levels.insert(position, 1 - active)
            before = settled[tuple(levels)]
            levels[position] = active
            after = settled[tuple(levels)]
            marked, cleared, hit = affected(design, reset, before, after)
            samplers = defaultdict(set)
            for key, bits in hit.items():
                for name in (behind[key[1]] if isinstance(key, tuple) else [key]):
                    samplers[name] |= bits
            for name, bits in samplers.items():
                register = design.registers[name]
                if any(after.get(bit) == design.active_level(register, pin)
                       for pin in register["async"] for bit in register["pins"][pin]):
                    continue
                for source in sources_of(design, bits, marked, fixed):
                    if source in design.registers and source not in cleared:
                        continue
                    if source in design.registers and clock_of[source] != clock_of[name]:
                        other_clock.add((name, source, reset))
                        continue
                    pair = (name, source, reset)
                    if synchronizer(design, register, clock_of):
                        synchronized.add(pair)
                        continue
                    matches = [entry for entry in exceptions if entry["sampler"].match(name)
                               and entry["source"].match(source)
                               and (entry["resets"] is None or reset in entry["resets"])]
                    for entry in matches:
                        entry["used"].add(pair)
                    (excepted if matches else findings).add(pair)
    return findings, synchronized, excepted, other_clock


def group(pairs):
    def owner(name):
        return re.sub(r"\[\d+\]", "[*]", name.rsplit(".", 1)[0]) if "." in name else name

    grouped = defaultdict(list)
    for sampler, source, reset in sorted(pairs, key=lambda pair: (pair[2], owner(pair[0]), owner(pair[1]), pair)):
        grouped[(reset, owner(sampler), owner(source))].append((sampler, source))
    return grouped


def count(names):
    return f"{len(names)} register" + ("s" if len(names) != 1 else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, required=True)
    parser.add_argument("--root", type=Path, help="folder that the design's file names start from")
    parser.add_argument("--liberty", type=Path, nargs="*", default=[])
    parser.add_argument("--exceptions", type=Path)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    try:
        for path in [arguments.design] + arguments.liberty:
            if not path.is_file():
                raise CheckError(f"missing input {path}")
        exceptions = load_exceptions(arguments.exceptions)
        module, clocks, resets = elaborate(arguments.design, arguments.root or arguments.design.parent,
                                           arguments.liberty, arguments.work, arguments.timeout)
        design = Design(module, clocks, resets)
        findings, synchronized, excepted, other_clock = check(design, exceptions)
    except CheckError as error:
        print(f"reset domains: cannot check: {error}", file=sys.stderr)
        return 2
    except Exception:
        # a crash must not read as a finding or a pass
        traceback.print_exc()
        print("reset domains: cannot check: the check crashed", file=sys.stderr)
        return 2

    print(f"reset domains: {len(findings)} findings, {len(excepted)} excepted, "
          f"{len(synchronized)} through synchronizers, {len(other_clock)} crossings to another clock left "
          f"to the crossing checks")
    for sampler, source, reset in sorted(synchronized):
        print(f"  synchronizer: {sampler} samples {source} ({reset})")
    for sampler, source, reset in sorted(other_clock):
        print(f"  other clock: {sampler} samples {source} ({reset})")
    unused = 0
    for entry in exceptions:
        text = entry["entry"]
        if entry["used"]:
            print(f"  exception: {text['sampler']} samples {text['source']}, {len(entry['used'])} pairs: "
                  f"{text['reason']}")
        else:
            unused += 1
            print(f"  exception matches nothing: {text['sampler']} samples {text['source']}")
    for (reset, sampler_group, source_group), pairs in group(findings).items():
        samplers = {sampler for sampler, _ in pairs}
        sources = {source for _, source in pairs}
        print(f"{reset}: {sampler_group} ({count(samplers)}) samples {source_group} ({count(sources)})")
        for sampler, source in pairs:
            if source == reset:
                print(f"  {sampler} samples {reset} itself while {sampler} runs")
            else:
                print(f"  {sampler} samples {source}, which {reset} clears while {sampler} runs")
    if findings or unused:
        print("reset domains: FAIL")
        return 1
    print("reset domains: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
