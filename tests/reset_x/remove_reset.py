"""usage: remove_reset.py out_valid|ring_out FOLDER RTL_FILE...
       remove_reset.py netlist FOLDER NETLIST

Copies the RTL files or the netlist into FOLDER and takes the reset off one output register.
Prints the copies.
"""

import os
import re
import shutil
import sys

OUT_VALID_RESET = """      out_valid <= 1'b0;
"""
OUT_VALID_NEXT = """      out_valid <= second_valid;
"""
OUT_VALID_PLAIN = """  always_ff @(posedge clk) begin
    out_valid <= second_valid;
  end

  assert property"""

STATUS_WITH_RESET = """  always_ff @(posedge status_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      shift_status <= 4'd0;
    end else if (ring_capture) begin"""
STATUS_PLAIN = """  always_ff @(posedge status_clk) begin
    if (ring_capture) begin"""

# case: file, then (old, new) pairs applied in order
CASES = {
    "out_valid": ("output_merge.sv", [(OUT_VALID_RESET, ""), (OUT_VALID_NEXT, ""),
                                      ("  assert property", OUT_VALID_PLAIN)]),
    "ring_out": ("register_ring.sv", [(STATUS_WITH_RESET, STATUS_PLAIN)]),
}

# the reset pin of the flop that drives out_valid, tied high
def copy_netlist(folder, netlist):
    with open(netlist) as file:
        statements = file.read().split(";")
    found = [index for index, statement in enumerate(statements)
             if re.search(r"\.Q\(\s*out_valid\s*\)", statement) and ".RESET_B(" in statement]
    if len(found) != 1:
        sys.exit(f"remove_reset: {netlist} has {len(found)} flops with a reset that drive out_valid, not one")
    statements[found[0]] = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", statements[found[0]])
    copy = os.path.join(folder, os.path.basename(netlist))
    with open(copy, "w") as file:
        file.write(";".join(statements))
    return [copy]


def copy_rtl(case, folder, sources):
    target, edits = CASES[case]
    copies = []
    for source in sources:
        copy = os.path.join(folder, os.path.basename(source))
        shutil.copyfile(source, copy)
        copies.append(copy)

    path = os.path.join(folder, target)
    if path not in copies:
        sys.exit(f"remove_reset: {target} is not among the RTL files")
    with open(path) as file:
        text = file.read()
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"remove_reset: {target} holds {text.count(old)} copies of the text to change, not one")
        text = text.replace(old, new)
    with open(path, "w") as file:
        file.write(text)
    return copies


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in list(CASES) + ["netlist"]:
        sys.exit(__doc__.split("\n\n")[0])
    case, folder = sys.argv[1:3]
    os.makedirs(folder, exist_ok=True)
    if case == "netlist":
        copies = copy_netlist(folder, sys.argv[3])
    else:
        copies = copy_rtl(case, folder, sys.argv[3:])
    print(" ".join(copies))


if __name__ == "__main__":
    main()
