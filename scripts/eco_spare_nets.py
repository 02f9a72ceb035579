#!/usr/bin/env python3
"""usage: eco_spare_nets.py LAYOUT_NETLIST LINES OUTPUT LIBERTY LEF...

Finds the nets of the routed base that the metal-only clipping patch reads besides register
pins: the positive overflow of each line's sum and difference adders. Every net of the write
stage's input cones is simulated against the adders' arithmetic on random register values, and
the nets that match in every run are written to OUTPUT with their polarity. A net may differ
from the overflow where the saturated sum is -32,768, since the patch clips there anyway. The saturated sums
at the write register's D pins are checked against the same arithmetic first.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbp|dlh|dll|s?lgcp)")
WIDTH = 512
ROUNDS = 8


def fail(message):
    print(f"eco_spare_nets: {message}", file=sys.stderr)
    sys.exit(1)


def register(line, name, bit):
    suffix = "$_DFF_PN0_" if name == "add_select" else "$_DFF_P_"
    if name == "add_inverted":
        return f"gen_line\\[{line}\\].u_line.add_inverted$_DFF_PN0_"
    return f"gen_line\\[{line}\\].u_line.{name}\\[{bit}\\]{suffix}"


def main():
    if len(sys.argv) < 6:
        fail("usage: eco_spare_nets.py LAYOUT_NETLIST LINES OUTPUT LIBERTY LEF...")
    netlist_path, lines, output, liberty = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
    directions, blocks = eco_cones.read_lef_pins(sys.argv[5:])
    netlist = eco_cones.Netlist(netlist_path, directions)
    netlist.connect(directions)
    tables = {cell: {pin: eco_cones.truth_table(function) for pin, function in pins.items()}
              for cell, pins in eco_cones.read_functions(liberty).items()}
    logic = eco_cones.Logic(netlist, directions, blocks, tables,
                            bounds=lambda name, master: bool(SEQUENTIAL.match(master)) or master in blocks)
    full = (1 << WIDTH) - 1

    found = []
    for line in range(lines):
        targets = []
        for bit in range(32):
            name = register(line, "write_data", bit)
            if name not in netlist.cells:
                fail(f"{name} is not in {netlist_path}")
            targets.append(netlist.cells[name][1]["D"])
        order = logic.cone(targets)
        gates = [net for net, node in order if node[0] == "gate"]
        matches = {(field, kind): set(gates) for field in ("sum", "difference") for kind in ("1", "0")}

        for round_number in range(ROUNDS):
            values = eco_cones.random_values(f"line {line} round {round_number}", WIDTH)

            def bits(name, count):
                words = []
                for bit in range(count):
                    inst = register(line, name, bit)
                    if inst not in netlist.cells:
                        fail(f"{inst} is not in {netlist_path}")
                    words.append(values(f"pin {inst} Q"))
                return words

            select = bits("add_select", 5)
            sources = [bits(name, 32) for name in
                       ("read_data_even", "read_data_odd", "write_data", "write_data_old", "write_data_oldest")]
            filtered = []
            for bit in range(16):
                inst = f"gen_line\\[{line}\\].u_line.u_filter.filtered\\[{bit}\\]$_DFF_P_"
                if inst not in netlist.cells:
                    fail(f"{inst} is not in {netlist_path}")
                filtered.append(values(f"pin {inst} Q"))
            inverted = values(f"pin {register(line, 'add_inverted', 0)} Q")
            accumulator = []
            for bit in range(32):
                word = 0
                for index in range(5):
                    word |= select[index] & sources[index][bit]
                accumulator.append(word)
            result = logic.simulate(order, values, WIDTH)

            # the arithmetic, one vector at a time
            reference = {key: 0 for key in matches}
            minimum = {"sum": 0, "difference": 0}
            saturated = [0] * 32
            for vector in range(WIDTH):
                def number(words):
                    return sum(((word >> vector) & 1) << bit for bit, word in enumerate(words))
                subtract = (inverted >> vector) & 1
                addend = number(filtered)
                for field, low, negate in (("sum", 16, 0), ("difference", 0, subtract)):
                    augend = number(accumulator[low:low + 16])
                    operand = (addend ^ (0xFFFF if negate else 0)) & 0xFFFF
                    signed_augend = augend - 0x10000 if augend & 0x8000 else augend
                    signed_operand = operand - 0x10000 if operand & 0x8000 else operand
                    total = signed_augend + signed_operand + negate
                    positive = total > 32767
                    value = 0x7FFF if positive else 0x8000 if total < -32768 else total & 0xFFFF
                    for bit in range(16):
                        saturated[low + bit] |= ((value >> bit) & 1) << vector
                    reference[(field, "1")] |= int(positive) << vector
                    minimum[field] |= int(value == 0x8000) << vector
            for bit in range(32):
                if result[targets[bit]] != saturated[bit]:
                    fail(f"line {line}: the D net of write_data[{bit}] is not the saturated sum in round {round_number}")
            # Where the saturated sum is -32768 the patch clips anyway, so a net may take
            # either value there.
            for (field, polarity), candidates in matches.items():
                wanted = reference[(field, "1")] if polarity == "1" else full ^ reference[(field, "1")]
                care = full ^ minimum[field]
                matches[(field, polarity)] = {net for net in candidates if (result[net] ^ wanted) & care == 0}

        for field in ("sum", "difference"):
            positive = sorted(matches[(field, "1")])
            negative = sorted(matches[(field, "0")])
            if not positive and not negative:
                fail(f"line {line}: no net carries the positive overflow of the {field} adder")
            print(f"eco_spare_nets: line {line} {field}: {len(positive)} nets match, {len(negative)} inverted")
            found.extend((line, field, net, "1") for net in positive)
            found.extend((line, field, net, "0") for net in negative)

    with open(output, "w") as file:
        file.write(f"# written by scripts/eco_spare_nets.py from {netlist_path}: line, field, a net that "
                   f"carries the adder's positive overflow, polarity ({ROUNDS * WIDTH} random vectors)\n")
        for line, field, net, polarity in found:
            file.write(f"{line} {field} {{{net}}} {polarity}\n")


if __name__ == "__main__":
    main()
