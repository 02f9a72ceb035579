#!/usr/bin/env python3
"""usage: workload_activity.py --scope PATH --period NS [--output FILE] SAIF

Turns the toggle counts of a SAIF file from the workload's RTL simulation into Tcl arrays of
activity, for scripts/workload_activity.tcl. PATH is the design's instance in the file, with '/'
between levels (combiner_tb/dut). NS is the core clock period, in which activity is counted.
Exit status 1 means that the file could not be read.
"""

import argparse
import math
import os
import re
import sys

TOKEN = re.compile(r'\s+|//[^\n]*|/\*.*?\*/|(\()|(\))|((?:\\.|[^\s()\\"])+|"[^"]*")', re.DOTALL)

TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


class SaifError(Exception):
    pass


def tokens(path, text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.group(1):
            yield "("
        elif match.group(2):
            yield ")"
        elif match.group(3):
            yield match.group(3)
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise SaifError(f"{path}:{line}: cannot read '{text[position:position + 40].strip()}'")


def parse(path, text):
    """The file as nested lists of words."""
    stack = [[]]
    for token in tokens(path, text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                raise SaifError(f"{path}: ')' closes nothing")
            group = stack.pop()
            stack[-1].append(group)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or not stack[0][0] or stack[0][0][0] != "SAIFILE":
        raise SaifError(f"{path} is not one SAIFILE group")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def time_scale(path, header):
    scale = header.get("TIMESCALE")
    if not scale:
        raise SaifError(f"{path} gives no TIMESCALE")
    match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", " ".join(scale))
    if not match:
        raise SaifError(f"{path}: cannot read TIMESCALE {' '.join(scale)}")
    return int(match.group(1)) * TIME_UNITS[match.group(2)]


def find_scope(path, top, scope):
    """The INSTANCE group at the end of the scope's path."""
    groups = top
    found = None
    for level in scope.split("/"):
        found = next((group for group in groups
                      if isinstance(group, list) and group[:1] == ["INSTANCE"] and len(group) > 1
                      and unescape(group[1]) == level), None)
        if found is None:
            raise SaifError(f"{path} has no instance {scope}")
        groups = found[2:]
    return found


def nets(path, instance, prefix):
    """(name, T1, TC, known time) of every net below one instance, with '.' between levels."""
    for group in instance[2:]:
        if not isinstance(group, list) or not group:
            raise SaifError(f"{path}: unexpected '{group}' in instance {prefix or instance[1]}")
        if group[0] == "INSTANCE":
            if len(group) < 2 or isinstance(group[1], list):
                raise SaifError(f"{path}: an instance below {prefix} has no name")
            yield from nets(path, group, f"{prefix}{unescape(group[1])}.")
        elif group[0] in ("NET", "PORT"):
            for net in group[1:]:
                if not isinstance(net, list) or len(net) < 2 or isinstance(net[0], list):
                    raise SaifError(f"{path}: cannot read a net of {prefix}")
                values = {}
                for field in net[1:]:
                    if not isinstance(field, list) or len(field) != 2:
                        raise SaifError(f"{path}: cannot read net {prefix}{net[0]}")
                    try:
                        values[field[0]] = int(field[1])
                    except ValueError:
                        raise SaifError(f"{path}: cannot read {field[0]} of net {prefix}{net[0]}") from None
                if "TC" not in values or "T1" not in values or "T0" not in values:
                    raise SaifError(f"{path}: net {prefix}{net[0]} has no T0, T1 or TC")
                yield (prefix + unescape(net[0]), values["T1"], values["TC"], values["T0"] + values["T1"])
        else:
            raise SaifError(f"{path}: unexpected group {group[0]} in instance {prefix}")


def scopes(instance, prefix):
    for group in instance[2:]:
        if isinstance(group, list) and group[:1] == ["INSTANCE"]:
            name = f"{prefix}{unescape(group[1])}"
            yield name
            yield from scopes(group, f"{name}.")


def convert(path, scope, period_ns):
    with open(path) as file:
        text = file.read()
    top = parse(path, text)
    header = {group[0]: group[1:] for group in top[1:] if isinstance(group, list) and group
              and group[0] != "INSTANCE"}
    unit = time_scale(path, header)
    try:
        duration = int(header["DURATION"][0])
    except (KeyError, IndexError, ValueError):
        raise SaifError(f"{path} gives no DURATION") from None
    if duration <= 0:
        raise SaifError(f"{path}: DURATION is {duration}")
    cycles = duration * unit / (period_ns * 1e-9)

    design = find_scope(path, top[1:], scope)
    lines = []
    count = 0
    for name, high, toggles, known in nets(path, design, ""):
        if re.search(r"[{}\s]", name):
            raise SaifError(f"{path}: net name '{name}' cannot stand in a Tcl list")
        duty = high / known if known else 0.5
        lines.append(f"    {{{name}}} {{{toggles / cycles:.5g} {duty:.4f}}}")
        count += 1
    if not count:
        raise SaifError(f"{path}: instance {scope} holds no nets")
    cells = [f"    {{{name}}} 1" for name in scopes(design, "")]
    text = [
        f"# written by scripts/workload_activity.py from {os.path.basename(path)}: {count} nets over "
        f"{cycles:.0f} cycles of {period_ns} ns",
        f"set workload_cycles {cycles:.0f}",
        "array set workload_activity {",
        *lines,
        "}",
        "array set workload_instances {",
        *cells,
        "}",
        "",
    ]
    return "\n".join(text), count, cycles


def main():
    parser = argparse.ArgumentParser(description="workload activity from a SAIF file, as Tcl")
    parser.add_argument("--scope", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--output")
    parser.add_argument("saif")
    arguments = parser.parse_args()
    if not math.isfinite(arguments.period) or arguments.period <= 0:
        parser.error("the period must be above 0")

    try:
        text, count, cycles = convert(arguments.saif, arguments.scope, arguments.period)
    except (OSError, SaifError) as error:
        print(f"workload_activity: {error}", file=sys.stderr)
        sys.exit(1)
    if arguments.output:
        os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
        with open(arguments.output, "w") as file:
            file.write(text)
        print(f"workload_activity: {count} nets over {cycles:.0f} cycles, written to {arguments.output}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
