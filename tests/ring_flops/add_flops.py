"""usage: add_flops.py extra|garbled NETLIST COPY [COUNT]

Writes a copy of a Verilog netlist or a placed DEF with COUNT more flops in the ring's update
stage (extra), or with one statement that is not Verilog (garbled).
"""

import re
import sys

RING_FLOP = r"u_register_ring\.update_stage\\?\[(\d+)\\?\]"


def extra_verilog(text, count):
    pattern = r"^([ \t]*)(\w+)\s+\\" + RING_FLOP + r"(\S*)\s*\((.*?)\);"
    found = list(re.finditer(pattern, text, re.MULTILINE | re.DOTALL))
    if not found:
        sys.exit("add_flops: the netlist has no update stage flop to copy")
    first = found[0]
    indent, cell, _, suffix, pins = first.groups()
    pins = re.sub(r"\.Q\s*\([^()]*\)", ".Q()", pins)
    top = max(int(match.group(3)) for match in found)
    copies = "".join(f"{indent}{cell} \\u_register_ring.update_stage[{top + number}]{suffix}  ({pins});\n"
                     for number in range(1, count + 1))
    end = text.rindex("endmodule")
    return text[:end] + copies + text[end:]


def extra_def(text, count):
    found = list(re.finditer(r"^([ \t]*- )" + RING_FLOP + r"(\S*) (.*;)$", text, re.MULTILINE))
    if not found:
        sys.exit("add_flops: the DEF has no update stage flop to copy")
    indent, _, suffix, rest = found[0].groups()
    top = max(int(match.group(2)) for match in found)
    copies = "".join(f"{indent}u_register_ring.update_stage\\[{top + number}\\]{suffix} {rest}\n"
                     for number in range(1, count + 1))
    header = re.search(r"^COMPONENTS (\d+) ;\n", text, re.MULTILINE)
    total = int(header.group(1)) + count
    end = text.index("END COMPONENTS")
    return text[:header.start()] + f"COMPONENTS {total} ;\n" + text[header.end():end] + copies + text[end:]


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("extra", "garbled"):
        sys.exit(__doc__.splitlines()[0])
    case, netlist, copy = sys.argv[1:4]
    with open(netlist) as file:
        text = file.read()
    if case == "garbled":
        end = text.rindex("endmodule")
        text = text[:end] + "  this is not a netlist ;\n" + text[end:]
    elif netlist.endswith(".def"):
        text = extra_def(text, int(sys.argv[4]))
    else:
        text = extra_verilog(text, int(sys.argv[4]))
    with open(copy, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
