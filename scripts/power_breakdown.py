#!/usr/bin/env python3
"""usage: power_breakdown.py [--liberty LIB]... [--clock PORT] [--output FILE] RUN

Power of one sign-off run by unit and kind, and the activity of its register groups, as
reStructuredText. RUN is the run folder that holds power/, activity/ and layout/. Exit status 1
means that an input could not be read or that the figures do not add up.
"""

import argparse
import collections
import math
import os
import re
import sys

# unit of an instance, from the start of its name
UNITS = [
    (re.compile(r"gen_line\[(\d+)\]\.u_estimator\."), "motion estimator"),
    (re.compile(r"gen_line\[(\d+)\]\.(?:u_line\.)?"), "line unit"),
    (re.compile(r"u_register_ring\."), "register ring"),
    (re.compile(r"u_group_input\."), "group input"),
    (re.compile(r"u_output_merge\."), "output merge"),
    (re.compile(r"(?=u_core_reset\.|core_reset_tree_|ring_reset_tree_|scan_)"), "reset and scan"),
]
SHARED_CLOCK = "clock tree, shared"
OTHER = "other"
RESET_AND_SCAN = "reset and scan"

KINDS = ["flops", "clock tree", "clock gates", "SRAMs", "combinational"]

# names that the tree builder gives its buffers and inverters
TREE_NAMES = re.compile(r"clkbuf_|clkload")

# register name from a flop's instance name
GENERATOR_SUFFIX = re.compile(r"\$_\w*$")
INDEX = re.compile(r"\[\d+\]")


class InputError(Exception):
    pass


def line_of(text, position):
    return text.count("\n", 0, position) + 1


LIBERTY_TOKEN = re.compile(r"""
      (?P<skip>\s+|/\*.*?\*/|\\\n)
    | (?P<open>(?P<group>\w+)\s*\((?P<name>[^)]*)\)\s*\{)
    | (?P<complex>\w+\s*\([^)]*\)\s*;?)
    | (?P<close>\})
    | (?P<simple>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*)\s*;?)
""", re.VERBOSE | re.DOTALL)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clocks = set()
        self.functions = {}
        self.control = set()
        self.flop = False
        self.gate = False
        self.memory = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def buffer(self):
        """True for a one-input cell whose output follows or inverts the input."""
        outputs = self.outputs()
        inputs = self.inputs()
        if len(outputs) != 1 or len(inputs) != 1:
            return False
        function = self.functions.get(outputs[0], "").replace(" ", "")
        return function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})", f"({inputs[0]})'")

    def kind(self):
        if self.memory:
            return "SRAMs"
        if self.gate:
            return "clock gates"
        if self.flop:
            return "flops"
        return "combinational"


def read_liberty(path, cells):
    with open(path) as file:
        text = file.read()
    stack = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise InputError(f"{path}:{line_of(text, position)}: cannot read "
                             f"'{text[position:position + 40].strip()}'")
        position = match.end()
        if match.group("skip") or match.group("complex"):
            continue
        if match.group("open"):
            group = match.group("group")
            name = match.group("name").strip().strip('"')
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                cells[name] = Cell(name)
            elif group == "memory" and len(stack) == 3:
                cells[stack[1][1]].memory = True
            elif group in ("ff", "latch", "ff_bank", "latch_bank") and len(stack) == 3:
                cells[stack[1][1]].flop = True
            continue
        if match.group("close"):
            if not stack:
                raise InputError(f"{path}:{line_of(text, match.start())}: '}}' closes no group")
            stack.pop()
            continue
        key = match.group("key")
        value = match.group("value").strip().strip('"')
        kinds = [group for group, _ in stack]
        if len(stack) < 2 or kinds[1] != "cell":
            continue
        cell = cells[stack[1][1]]
        if len(stack) == 2 and key == "clock_gating_integrated_cell":
            cell.gate = True
        elif len(stack) == 3 and kinds[2] in ("pin", "bus"):
            pin = stack[2][1]
            if key == "direction":
                cell.directions[pin] = value
            elif key == "clock" and value == "true":
                cell.clocks.add(pin)
            elif key == "function":
                cell.functions[pin] = value
        elif len(stack) == 3 and kinds[2] in ("ff", "latch") and key in ("clear", "preset"):
            cell.control.update(re.findall(r"\w+", value))
        elif len(stack) == 4 and kinds[2:] == ["test_cell", "pin"] and key == "signal_type":
            if value in ("test_scan_enable", "test_scan_in"):
                cell.control.add(stack[3][1])
    if position != len(text) or stack:
        raise InputError(f"{path}: ends inside a group")
    return cells


def liberty_of_run(run):
    """The Liberty files that sign-off's power script read."""
    path = os.path.join(run, "power", "power.tcl")
    with open(path) as file:
        text = file.read()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.MULTILINE)
    if not match:
        raise InputError(f"{path} names no Liberty files")
    return re.findall(r'"([^"]+)"', match.group(1))


NETLIST_TOKEN = re.compile(r"""
      (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
    | (?P<name>\\\S+|[A-Za-z_][\w$]*)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<other>[(){}\[\]:,;.=#])
""", re.VERBOSE | re.DOTALL)


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)


class StatementError(Exception):
    pass


def bits(tokens):
    """Net names of one connection, most significant first, with None for a constant bit."""
    nets = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
        elif re.match(r"\d*'", token):
            nets.append(None)
            index += 1
        elif token.startswith("\\"):
            nets.append(token[1:])
            index += 1
        elif re.match(r"[A-Za-z_]", token):
            if tokens[index + 1:index + 2] == ["["]:
                if tokens[index + 3:index + 4] != ["]"]:
                    raise StatementError(f"a part select of {token} is not read")
                nets.append(f"{token}[{tokens[index + 2]}]")
                index += 4
            else:
                nets.append(token)
                index += 1
        else:
            raise StatementError(f"cannot read connection '{' '.join(tokens)}'")
    return nets


def read_statement(netlist, cells, tokens):
    head = tokens[0]
    if head in ("input", "output", "inout", "wire"):
        pass
    elif head == "assign":
        equals = tokens.index("=")
        left = bits(tokens[1:equals])
        right = bits(tokens[equals + 1:])
        if len(left) != len(right):
            raise StatementError("assignment of unequal widths")
        for target, source in zip(left, right):
            if source is not None:
                netlist.loads[source].append((None, target))
    elif len(tokens) >= 4 and tokens[2] == "(" and tokens[-1] == ")":
        cell_name, instance = tokens[0].lstrip("\\"), tokens[1].lstrip("\\")
        cell = cells.get(cell_name)
        if cell is None:
            raise StatementError(f"cell {cell_name} is in no Liberty file")
        if instance in netlist.cells:
            raise StatementError(f"instance {instance} is declared twice")
        netlist.cells[instance] = cell
        connections = {}
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] != "." or tokens[index + 2] != "(":
                raise StatementError(f"cannot read the connections of {instance}")
            pin = tokens[index + 1]
            depth = 0
            end = index + 2
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                if depth == 0:
                    break
                end += 1
            direction = cell.directions.get(pin)
            if direction is None:
                raise StatementError(f"{cell_name} has no pin {pin}")
            nets = bits(tokens[index + 3:end])
            connections[pin] = nets
            for net in nets:
                if net is None:
                    continue
                if direction == "output":
                    if net in netlist.driver:
                        raise StatementError(f"net {net} has two drivers")
                    netlist.driver[net] = (instance, pin)
                else:
                    netlist.loads[net].append((instance, pin))
            index = end + 1
            if tokens[index] == ",":
                index += 1
        netlist.pins[instance] = connections
    else:
        raise StatementError(f"cannot read statement '{' '.join(tokens[:6])} ...'")


def read_netlist(path, cells):
    with open(path) as file:
        text = file.read()
    netlist = Netlist()
    tokens = []
    start = 0
    position = 0
    modules = 0
    for match in NETLIST_TOKEN.finditer(text):
        if match.start() != position:
            raise InputError(f"{path}:{line_of(text, position)}: cannot read "
                             f"'{text[position:position + 40].strip()}'")
        position = match.end()
        if match.lastgroup == "skip":
            continue
        value = match.group()
        if not tokens:
            start = match.start()
        if value == "endmodule" and not tokens:
            continue
        if value != ";":
            tokens.append(value)
            continue
        if tokens[0] == "module":
            modules += 1
        else:
            try:
                read_statement(netlist, cells, tokens)
            except (StatementError, IndexError, ValueError) as error:
                raise InputError(f"{path}:{line_of(text, start)}: {error or 'cannot read statement'}") from None
        tokens = []
    if position != len(text) or tokens:
        raise InputError(f"{path}: ends inside a statement")
    if modules != 1:
        raise InputError(f"{path} holds {modules} modules, a flat netlist has one")
    return netlist


def read_power(path):
    rows = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}:1: unexpected header {header}")
        for number, text in enumerate(file, 2):
            fields = text.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{text.strip()[:60]}'") from None
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], values[3])
    if not rows:
        raise InputError(f"{path} lists no instance")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\(((?:[^\\"]|\\.)*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Transitions per second of each pin and port, by name with '.' before the pin."""
    activity = {}
    with open(path) as file:
        for number, text in enumerate(file, 1):
            text = text.rstrip("\n")
            # the lines that apply the figures follow them
            if text.startswith("foreach "):
                break
            match = ACTIVITY.match(text)
            try:
                if not match:
                    raise ValueError
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{text[:60]}'") from None
    if not activity:
        raise InputError(f"{path} gives no activity")
    return activity


def unit_of(name):
    for pattern, unit in UNITS:
        match = pattern.match(name)
        if match:
            return f"{unit} {match.group(1)}" if match.groups() else unit
    return None


def clock_tree(netlist):
    """Buffers and inverters that carry a clock to a clock pin, and those hung on such a net."""
    tree = set()
    nets = set()
    pending = []
    for instance, cell in netlist.cells.items():
        for pin in cell.clocks:
            pending.extend(netlist.pins[instance].get(pin, []))
    while pending:
        net = pending.pop()
        if net is None or net in nets:
            continue
        nets.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        instance = driver[0]
        cell = netlist.cells[instance]
        if cell.buffer():
            tree.add(instance)
            pending.extend(netlist.pins[instance][cell.inputs()[0]])

    # loads that the tree builder hangs on a clock net to balance it
    pending = list(nets)
    while pending:
        net = pending.pop()
        for instance, pin in netlist.loads.get(net, []):
            if instance is None or instance in tree or not netlist.cells[instance].buffer():
                continue
            tree.add(instance)
            for output in netlist.pins[instance][netlist.cells[instance].outputs()[0]]:
                if output is not None and output not in nets:
                    nets.add(output)
                    pending.append(output)
    return tree


def sinks(netlist, tree, start):
    """Units of the flops, SRAMs and clock gates below one tree buffer."""
    found = set()
    seen = set()
    pending = [start]
    while pending:
        instance = pending.pop()
        if instance in seen:
            continue
        seen.add(instance)
        cell = netlist.cells[instance]
        for output in cell.outputs():
            for net in netlist.pins[instance].get(output, []):
                for load, pin in netlist.loads.get(net, []):
                    if load is None:
                        continue
                    if load in tree:
                        pending.append(load)
                    else:
                        found.add(unit_of(load) or OTHER)
    return found


def cones(netlist, named, tree):
    """Units that each unnamed instance serves: those of the named instances that its outputs
    reach through other unnamed ones, or failing that, those that drive it."""
    served = {}
    interned = {}

    def reduce(units):
        if len(units) > 1:
            units.discard(RESET_AND_SCAN)
        units = frozenset(units)
        return interned.setdefault(units, units)

    def load_unit(load, pin):
        if load in tree:
            return SHARED_CLOCK
        if pin in netlist.cells[load].control:
            return RESET_AND_SCAN
        return named[load]

    def forward(start):
        stack = [(start, False)]
        while stack:
            instance, expanded = stack.pop()
            if instance in served and not expanded:
                continue
            cell = netlist.cells[instance]
            loads = [(load, pin) for output in cell.outputs()
                     for net in netlist.pins[instance].get(output, []) if net is not None
                     for load, pin in netlist.loads.get(net, []) if load is not None]
            if not expanded:
                served[instance] = None
                stack.append((instance, True))
                stack.extend((load, False) for load, _ in loads
                             if load not in named and load not in tree and load not in served)
                continue
            units = set()
            for load, pin in loads:
                if load in named or load in tree:
                    units.add(load_unit(load, pin))
                elif served.get(load):
                    units.update(served[load])
            served[instance] = reduce(units)

    for instance in netlist.cells:
        if instance not in named and instance not in tree and instance not in served:
            forward(instance)

    # logic that only drives ports or nothing takes the units of its drivers
    changed = True
    while changed:
        changed = False
        for instance, units in served.items():
            if units:
                continue
            found = set()
            for pin in netlist.cells[instance].inputs():
                for net in netlist.pins[instance].get(pin, []):
                    driver = netlist.driver.get(net)
                    if driver is None:
                        continue
                    source = driver[0]
                    if source in named:
                        found.add(named[source])
                    elif source in tree:
                        found.add(SHARED_CLOCK)
                    elif served.get(source):
                        found.update(served[source])
            if found:
                served[instance] = reduce(found)
                changed = True
    return served


NUMBER = re.compile(r"-?[\d.]+$")


def format_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.rjust(width) if NUMBER.match(cell) else cell.ljust(width)
                         for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def breakdown(run, liberty_files, clock):
    cells = {}
    for path in liberty_files:
        read_liberty(path, cells)
    power = read_power(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    netlist = read_netlist(os.path.join(run, "layout", "final.v"), cells)

    # the same instances in the netlist and the power table
    missing = [name for name in netlist.cells if name not in power]
    if missing:
        raise InputError(f"{len(missing)} instances of the netlist have no power, {missing[0]} first")
    for name, (cell_name, _) in power.items():
        cell = cells.get(cell_name)
        if cell is None:
            raise InputError(f"instances.tsv: cell {cell_name} of {name} is in no Liberty file")
        if name in netlist.cells:
            if netlist.cells[name] is not cell:
                raise InputError(f"{name} is a {cell_name} in instances.tsv and a {netlist.cells[name].name} "
                                 f"in the netlist")
        elif cell.directions:
            raise InputError(f"{name} ({cell_name}) has signal pins but is not in the netlist")

    if clock not in activity:
        raise InputError(f"activity.tcl gives no activity for the clock port {clock}")
    frequency = activity[clock] / 2

    tree = clock_tree(netlist)
    unnamed_tree = [name for name in power if TREE_NAMES.match(name) and name not in tree]
    if unnamed_tree:
        raise InputError(f"{len(unnamed_tree)} instances with the tree builder's names carry no clock, "
                         f"{unnamed_tree[0]} first")
    named = {name: unit_of(name) for name in netlist.cells if unit_of(name) and name not in tree}
    served = cones(netlist, named, tree)

    # power by unit and kind, with a shared cell split evenly among the units it serves
    table = collections.defaultdict(lambda: dict.fromkeys(KINDS, 0.0))
    expected = 0.0
    for name, (cell_name, total) in power.items():
        expected += total
        kind = cells[cell_name].kind()
        if name in tree:
            kind = "clock tree"
            units = sinks(netlist, tree, name)
            units = [units.pop()] if len(units) == 1 else [SHARED_CLOCK]
        elif name in named:
            units = [named[name]]
        elif name in netlist.cells:
            units = sorted(served[name]) or [OTHER]
        else:
            units = [unit_of(name) or OTHER]
        for unit in units:
            table[unit][kind] += total / len(units)

    def grouped(unit):
        return re.sub(r" \d+$", "s", unit)

    summary = collections.defaultdict(lambda: dict.fromkeys(KINDS, 0.0))
    for unit, kinds in table.items():
        for kind, value in kinds.items():
            summary[grouped(unit)][kind] += value
    order = ["line units", "motion estimators", "register ring", "group input", "output merge",
             RESET_AND_SCAN, SHARED_CLOCK, OTHER]
    order += sorted(set(summary) - set(order))
    header = ["Unit"] + [f"{kind} (mW)" for kind in KINDS] + ["total (mW)"]
    rows = []
    totals = dict.fromkeys(KINDS, 0.0)
    for unit in order:
        if unit not in summary:
            continue
        kinds = summary[unit]
        rows.append([unit] + [milliwatts(kinds[kind]) for kind in KINDS] + [milliwatts(sum(kinds.values()))])
        for kind in KINDS:
            totals[kind] += kinds[kind]
    found = sum(totals.values())
    rows.append(["total"] + [milliwatts(totals[kind]) for kind in KINDS] + [milliwatts(found)])
    if not math.isclose(found, expected, rel_tol=1e-9, abs_tol=1e-15):
        raise InputError(f"the rows add up to {found * 1e3:.6f} mW, instances.tsv to {expected * 1e3:.6f} mW")
    by_unit = format_table(header, rows)

    lines = sorted((unit for unit in table if re.search(r" \d+$", unit)),
                   key=lambda unit: (grouped(unit), int(unit.split()[-1])))
    rows = [[unit] + [milliwatts(table[unit][kind]) for kind in KINDS] + [milliwatts(sum(table[unit].values()))]
            for unit in lines]
    by_line = format_table(header, rows)

    # register groups
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, cell in netlist.cells.items():
        if not cell.flop or cell.memory:
            continue
        unit = named.get(name) or "top level"
        register = name
        for pattern, _ in UNITS:
            match = pattern.match(name)
            if match:
                register = name[match.end():]
                break
        register = INDEX.sub("", GENERATOR_SUFFIX.sub("", register))
        outputs = cell.outputs()
        if len(cell.clocks) != 1 or not outputs:
            raise InputError(f"flop {name} ({cell.name}) has no single clock pin and output")
        clock_pin = f"{name}.{next(iter(cell.clocks))}"
        output_pin = f"{name}.{outputs[0]}"
        for pin in (clock_pin, output_pin):
            if pin not in activity:
                raise InputError(f"activity.tcl gives no activity for {pin}")
        group = groups[(re.sub(r" \d+$", "", unit), register)]
        group[0] += 1
        group[1] += power[name][1]
        group[2] += activity[clock_pin] / 2 / frequency
        group[3] += activity[output_pin] / frequency
    rows = []
    for (unit, register), (count, total, clocked, changed) in sorted(groups.items(), key=lambda item: -item[1][1]):
        rows.append([unit, register, str(count), milliwatts(total), f"{clocked / count:.3f}",
                     f"{changed / count:.3f}"])
    registers = format_table(["Unit", "Register", "Flops", "Power (mW)", "Clocked", "Q changes"], rows)

    shared = sum(1 for name in tree if not TREE_NAMES.match(name))
    return {
        "run": run,
        "frequency": frequency,
        "expected": expected,
        "found": found,
        "tree": len(tree),
        "tree_other": shared,
        "by_unit": by_unit,
        "by_line": by_line,
        "registers": registers,
        "flops": sum(group[0] for group in groups.values()),
    }


def report(figures, clock):
    return f"""Power by unit and kind
======================

Run folder ``{figures["run"]}``. The core clock ``{clock}`` runs at {figures["frequency"] / 1e6:.3f} MHz
in the workload.

{figures["by_unit"]}

The rows add up to {figures["found"] * 1e3:.3f} mW, equal to the sum of ``total_w`` in
``power/instances.tsv`` ({figures["expected"] * 1e3:.3f} mW).

A buffer or inverter is counted as clock tree when it drives a clock pin through other buffers and
inverters, or hangs on such a net as a load, and it belongs to a unit when every flop, SRAM and
clock gate below it does. The clock tree holds {figures["tree"]} buffers and inverters,
{figures["tree_other"]} of them without the tree builder's names. A cell whose name gives no unit
is shared evenly among the units of the named cells that its outputs reach through other such
cells (reset and scan only where it serves nothing else), or else among those of its drivers.

By line
-------

{figures["by_line"]}

Register groups
---------------

{figures["flops"]} flops. Clocked is the number of clock edges per core clock cycle (1.000 is every
cycle), and Q changes the mean number of output transitions per core clock cycle.

{figures["registers"]}
"""


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by unit and kind")
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--output")
    parser.add_argument("run")
    arguments = parser.parse_args()

    try:
        liberty_files = arguments.liberty or liberty_of_run(arguments.run)
        text = report(breakdown(arguments.run, liberty_files, arguments.clock), arguments.clock)
    except (OSError, InputError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
    if arguments.output:
        os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
        with open(arguments.output, "w") as file:
            file.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
