"""usage: break_chain.py CASE NETLIST COPY

The scan data pin of one scan flop whose scan data comes from another scan flop is either left
open (open) or moved to that flop's own scan data net (skipped). The chain then shifts X, or
shifts one flop short.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_sdfrbpq_\d+)\s+(\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^)]*)\)")


def main():
    case, netlist, copy = sys.argv[1:4]
    if case not in ("open", "skipped"):
        sys.exit(f"break_chain: unknown case {case}")
    with open(netlist) as file:
        text = file.read()

    flops = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        flops[match.group(2)] = (match, pins)
    driven_by = {pins["Q"]: name for name, (match, pins) in flops.items() if pins.get("Q")}
    candidates = sorted(name for name, (match, pins) in flops.items()
                        if pins.get("SCD") in driven_by and driven_by[pins["SCD"]] != name)
    if not candidates:
        sys.exit(f"break_chain: no scan flop of {netlist} takes its scan data from another scan flop")

    name = candidates[len(candidates) // 2]
    match, pins = flops[name]
    source = driven_by[pins["SCD"]]
    # an escaped name ends at a space, which must stay
    replacement = "" if case == "open" else flops[source][1]["SCD"] + " "
    body = PIN.sub(lambda pin: f".SCD({replacement})" if pin.group(1) == "SCD" else pin.group(0), match.group(3))
    start, end = match.span(3)
    with open(copy, "w") as file:
        file.write(text[:start] + body + text[end:])
    if case == "open":
        print(f"break_chain: {name}/SCD left open, it followed {source}")
    else:
        print(f"break_chain: {name}/SCD moved from the Q of {source} to {replacement.strip()}")


if __name__ == "__main__":
    main()
