#!/usr/bin/env python3
"""One mode's constraints as plain commands, with the reason of each exception above it."""

import argparse
import re
import sys
from pathlib import Path

EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis",
              "set_disable_timing", "set_clock_groups")
WITH_ARGUMENT = {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                 "-rise_through", "-fall_through", "-comment"}
OBJECTS = re.compile(r"get_(ports|clocks|pins|cells|nets)\s+(\{[^}]*\}|[^\]\s]+)")


class InputError(Exception):
    pass


def words(command):
    """Splits a command at the blanks outside brackets and braces."""
    found, current, depth = [], "", 0
    for char in command:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += char
    if current:
        found.append(current)
    return found


def objects(text):
    return tuple(sorted(f"{kind}:{name}" for kind, names in OBJECTS.findall(text)
                        for name in names.strip("{}").split()))


def key(command):
    """What identifies an exception whatever the form it is written in; values only for case analysis."""
    tokens = words(command)
    name, rest = tokens[0], tokens[1:]
    flags, ends, values = [], [], []
    index = 0
    while index < len(rest):
        token = rest[index]
        if token in WITH_ARGUMENT:
            if token != "-comment":
                ends.append((token, objects(rest[index + 1])))
            index += 2
            continue
        if re.fullmatch(r"-[a-z_]+", token):
            flags.append(token)
        elif "get_" in token:
            ends.append(("objects", objects(token)))
        elif name == "set_case_analysis":
            values.append(token)
        index += 1
    return name, tuple(sorted(flags)), tuple(sorted(ends)), tuple(values)


def statements(lines):
    """(command, comment lines) for each command, joining continued lines."""
    found, pending = [], ""
    for line in lines:
        pending += line.rstrip("\\").strip() + " " if line.rstrip().endswith("\\") else line.strip()
        if not line.rstrip().endswith("\\"):
            found.append(pending)
            pending = ""
    return found


def reasons(constraints):
    """Each exception of the source constraints, keyed, with the nearest comment block above it."""
    found = {}
    block, last = [], []
    for line in statements(constraints.read_text().splitlines()):
        text = line.strip()
        if text.startswith("#"):
            block.append(text)
            continue
        if block:
            last, block = block, []
        command = text.split()[0] if text else ""
        if command in EXCEPTIONS:
            if not last:
                raise InputError(f"{constraints}: no comment above '{text}'")
            found[key(text)] = last
    return found


def plain(text):
    """Braced names may hold a dollar sign; anything else that Tcl would substitute or run is refused."""
    commands = "\n".join(line for line in text.splitlines() if not line.startswith("#"))
    bare = re.sub(r"\{[^{}]*\}", "{}", commands)
    for pattern, what in ((r"\$", "a variable"), (r"\bproc\b", "a procedure"), (r"^\s*source\b", "a sourced file"),
                          (r"^\s*set\s", "a variable"), (r"(^|\s)/\w", "an absolute path")):
        if re.search(pattern, bare, re.M):
            raise InputError(f"the constraints hold {what}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("written", type=Path, help="the constraints as the timer wrote them")
    parser.add_argument("--constraints", type=Path, required=True, help="the source constraints, for the reasons")
    parser.add_argument("--mode", required=True)
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    try:
        known = reasons(args.constraints)
        lines = [f"# takahe_mtt, mode {args.mode}: written by flow/handoff/plain_sdc.py from the block's constraints"
                 f" ({args.constraints.name}) as the routed block was timed; do not edit",
                 "set_units -time ns -capacitance pF"]
        exceptions = 0
        for command in statements(args.written.read_text().splitlines()):
            if not command or command.startswith("#"):
                continue
            name = command.split()[0]
            if name == "set_driving_cell":
                # the cell is found in whichever library the corner loads
                command = re.sub(r" -library \S+", "", command)
            if name in EXCEPTIONS:
                reason = known.get(key(command))
                if not reason:
                    raise InputError(f"no reason in {args.constraints} for '{command}'")
                lines += [*reason, command]
                exceptions += 1
            else:
                lines.append(command)
        text = "\n".join(lines) + "\n"
        plain(text)
    except (InputError, OSError, IndexError) as error:
        print(f"plain_sdc: {error}", file=sys.stderr)
        return 1

    args.output.write_text(text)
    print(f"{args.output.name}: {len(lines)} lines, {exceptions} exceptions with their reasons")
    return 0


if __name__ == "__main__":
    sys.exit(main())
