#!/usr/bin/env python3
"""usage: cell_models.py --liberty LIB [--liberty LIB]... [--output FILE] SOURCE...

Writes zero-delay Verilog models, from their Liberty functions, of the standard cells that the
sources (RTL or netlists) instantiate, for a workload simulation in Verilator. Macros are left
to their own models. Exit status 1 means that a cell cannot be modelled.
"""

import argparse
import os
import re
import sys

LIBERTY_TOKEN = re.compile(r"""
      (?P<skip>\s+|/\*.*?\*/|\\\n)
    | (?P<open>(?P<group>\w+)\s*\((?P<name>[^)]*)\)\s*\{)
    | (?P<complex>\w+\s*\([^)]*\)\s*;?)
    | (?P<close>\})
    | (?P<simple>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*)\s*;?)
""", re.VERBOSE | re.DOTALL)


class ModelError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.three_state = set()
        self.storage = None
        self.gate = {}
        self.memory = False


def read_liberty(path, cells):
    with open(path) as file:
        text = file.read()
    stack = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise ModelError(f"{path}:{line}: cannot read '{text[position:position + 40].strip()}'")
        position = match.end()
        if match.group("skip") or match.group("complex"):
            continue
        if match.group("open"):
            group = match.group("group")
            names = [part.strip().strip('"') for part in match.group("name").split(",")]
            stack.append((group, names))
            if group == "cell" and len(stack) == 2:
                cells[names[0]] = Cell(names[0])
            elif len(stack) == 3 and group in ("ff", "latch"):
                cells[stack[1][1][0]].storage = {"kind": group, "states": names}
            elif len(stack) == 3 and group == "memory":
                cells[stack[1][1][0]].memory = True
            continue
        if match.group("close"):
            if not stack:
                raise ModelError(f"{path}: '}}' closes no group")
            stack.pop()
            continue
        if len(stack) < 2 or stack[1][0] != "cell":
            continue
        cell = cells[stack[1][1][0]]
        key = match.group("key")
        value = match.group("value").strip().strip('"')
        if len(stack) == 2 and key == "clock_gating_integrated_cell":
            cell.gate["style"] = value
        elif len(stack) == 3 and stack[2][0] in ("pin", "bus"):
            pin = stack[2][1][0]
            if key == "direction":
                cell.pins[pin] = value
            elif key == "function":
                cell.functions[pin] = value
            elif key == "three_state":
                cell.three_state.add(pin)
            elif key.startswith("clock_gate_") and key.endswith("_pin"):
                cell.gate[key] = pin
        elif len(stack) == 3 and stack[2][0] in ("ff", "latch"):
            cell.storage[key] = value
    if position != len(text) or stack:
        raise ModelError(f"{path}: ends inside a group")


EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


def verilog(expression, names):
    """A Liberty function in Verilog, with each name checked against the cell's pins and states."""
    tokens = []
    for match in EXPRESSION_TOKEN.finditer(expression.strip()):
        name, constant, symbol = match.groups()
        if name:
            if name not in names:
                raise ModelError(f"'{name}' in '{expression}' is no pin or state")
            tokens.append(name)
        elif constant:
            tokens.append(f"1'b{constant}")
        elif symbol in "!()^*&+|'" or symbol == " ":
            tokens.append(symbol)
        elif symbol:
            raise ModelError(f"cannot read '{expression}'")

    # a postfix ' complements the name or the group before it
    output = []
    for token in tokens:
        if token == "'":
            if output and output[-1] == ")":
                depth = 0
                for index in range(len(output) - 1, -1, -1):
                    depth += {")": 1, "(": -1}.get(output[index], 0)
                    if depth == 0:
                        output.insert(index, "!")
                        break
            elif output:
                output.insert(len(output) - 1, "!")
            else:
                raise ModelError(f"cannot read '{expression}'")
        else:
            output.append(token)
    text = "".join(output)
    return text.replace("!", "~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")


def edge(expression, names):
    """posedge or negedge, and the pin, of a clocked_on or enable attribute."""
    match = re.fullmatch(r"\s*(!?)\s*\(?\s*([A-Za-z_]\w*)\s*\)?\s*(')?\s*", expression)
    if not match or match.group(2) not in names:
        raise ModelError(f"cannot model the clock '{expression}'")
    inverted = bool(match.group(1)) != bool(match.group(3))
    return ("negedge" if inverted else "posedge"), match.group(2)


def model(cell):
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if cell.three_state:
        raise ModelError(f"{cell.name} has three-state outputs")
    ports = ", ".join(outputs + inputs)
    lines = [f"module {cell.name} ({ports});"]
    lines += [f"  output {pin};" for pin in outputs] + [f"  input {pin};" for pin in inputs]
    names = set(inputs)

    if cell.gate:
        if not cell.gate.get("style", "").startswith("latch_posedge"):
            raise ModelError(f"{cell.name}: clock gate style {cell.gate.get('style')} is not modelled")
        clock = cell.gate["clock_gate_clock_pin"]
        enable = " | ".join(cell.gate[key] for key in ("clock_gate_enable_pin", "clock_gate_test_pin")
                            if key in cell.gate)
        lines += ["  reg state;",
                  f"  always_latch if (!{clock}) state = {enable};",
                  f"  assign {cell.gate['clock_gate_out_pin']} = {clock} & state;"]
    elif cell.storage:
        storage = cell.storage
        states = storage["states"]
        names.update(states)
        lines.append(f"  reg {states[0]};")
        if len(states) > 1:
            lines.append(f"  wire {states[1]} = ~{states[0]};")
        clear = verilog(storage["clear"], names) if "clear" in storage else None
        preset = verilog(storage["preset"], names) if "preset" in storage else None
        if clear:
            lines.append(f"  wire clear = {clear};")
        if preset:
            lines.append(f"  wire preset = {preset};")
        if storage["kind"] == "ff":
            polarity, clock = edge(storage["clocked_on"], names)
            events = [f"{polarity} {clock}"] + (["posedge clear"] if clear else []) + (["posedge preset"] if preset else [])
            body = [f"{states[0]} <= {verilog(storage['next_state'], names)};"]
            if preset:
                body = [f"if (preset) {states[0]} <= 1'b1;", "else"] + body
            if clear:
                body = [f"if (clear) {states[0]} <= 1'b0;", "else"] + body
            lines.append(f"  always @({' or '.join(events)}) begin")
            lines.append("    " + " ".join(body))
            lines.append("  end")
        else:
            enable = verilog(storage["enable"], names)
            data = verilog(storage["data_in"], names)
            first = f"if (clear) {states[0]} = 1'b0; else " if clear else ""
            lines.append(f"  always_latch {first}if ({enable}) {states[0]} = {data};")
    for pin in outputs:
        if cell.gate:
            continue
        function = cell.functions.get(pin)
        if function is None:
            raise ModelError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


def instantiated(path):
    """Names of the modules and cells that a file instantiates, less those it defines."""
    with open(path) as file:
        text = file.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.DOTALL)
    used = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(?:\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\.",
                          text, re.MULTILINE | re.DOTALL))
    return used, set(re.findall(r"^\s*module\s+([A-Za-z_]\w*)", text, re.MULTILINE))


def main():
    parser = argparse.ArgumentParser(description="zero-delay models of the cells that netlists use")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--output")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells)
        used = set()
        defined = set()
        for path in arguments.netlists:
            names, modules = instantiated(path)
            used |= names
            defined |= modules
        modules = []
        for name in sorted(used - defined):
            if name not in cells:
                raise ModelError(f"{name} is neither a module of the files nor a cell of the Liberty files")
            if not cells[name].memory:
                modules.append(model(cells[name]))
    except (OSError, ModelError) as error:
        print(f"cell_models: {error}", file=sys.stderr)
        sys.exit(1)

    text = "\n\n".join(modules) + "\n"
    if arguments.output:
        os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
        with open(arguments.output, "w") as file:
            file.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
