"""usage: fanout.py NETLIST INSTANCE

Prints the compare points that INSTANCE of a Verilog cell netlist reaches through logic: the
registers whose inputs it feeds, the macro pins as INSTANCE.PIN and the output ports.
"""

import re
import sys

OUTPUT_PINS = re.compile(r"^(X|Y|Q|Q_N|GCLK|[AB]_DOUT.*)$")
REGISTER = re.compile(r"^sg13g2_(s?df|dl)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    text = open(sys.argv[1]).read()
    start = sys.argv[2]

    header = re.search(r"^\s*module\s+\S+\s*\((.*?)\)\s*;", text, re.M | re.S)
    body = text[header.end():]
    outputs = set(re.findall(r"^\s*output\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\S+)\s*;", body, re.M))

    # loads of every net, and the outputs of every instance
    loads = {}
    driven = {}
    cells = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.group(1), plain(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name] = cell
        for pin, connection in PIN.findall(pins):
            for net in NET.findall(connection):
                net = plain(net)
                if OUTPUT_PINS.match(pin):
                    driven.setdefault(name, []).append(net)
                else:
                    loads.setdefault(net, []).append((name, pin))
    if start not in cells:
        sys.exit(f"fanout: no instance {start} in {sys.argv[1]}")

    # forward through logic, stopping at registers and macros
    points = set()
    seen = {start}
    pending = [start]
    while pending:
        for net in driven.get(pending.pop(), []):
            if net in outputs or net.split("[")[0] in outputs:
                points.add(net.split("[")[0])
            for name, pin in loads.get(net, []):
                cell = cells[name]
                if REGISTER.match(cell):
                    points.add(name)
                elif not cell.startswith("sg13g2_"):
                    points.add(f"{name}.{pin}")
                elif name not in seen:
                    seen.add(name)
                    pending.append(name)
    for point in sorted(points):
        print(point)


if __name__ == "__main__":
    main()
