#!/usr/bin/env python3
"""usage: eco_cones.py BASE_NETLIST PATCHED_NETLIST LAYOUT_NETLIST LAYOUT_DEF PATCH_FILE LIBERTY LEF...

Writes the cones of the patched netlist that differ from the base's as cells and connections
for flow/eco_patch.tcl. LAYOUT_NETLIST is the netlist written from the routed database that
LAYOUT_DEF comes from.
"""

import collections
import hashlib
import os
import re
import shutil
import subprocess
import sys

# Cells with a name from the RTL (registers, macros, clock gates, the reset bypasses) bound the
# cones. Every other cell has a generated name.
GENERATED = re.compile(r"^_\d+_$")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_PINS = {"CLK"}
RESET_PINS = {"RESET_B"}
SCAN_PINS = {"SCD", "SCE"}
DELAY = re.compile(r"^sg13g2_dlygate")


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef_pins(paths):
    """Direction of every pin of every cell, and the cells of class BLOCK."""
    directions = {}
    blocks = set()
    for path in paths:
        cell = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    directions[cell] = {}
                elif cell and words[0] == "CLASS" and words[1] == "BLOCK" and pin is None:
                    blocks.add(cell)
                elif cell and words[0] == "PIN":
                    pin = words[1]
                elif cell and pin and words[0] == "DIRECTION":
                    directions[cell][pin] = words[1]
                elif cell and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == cell:
                        cell = None
    if not directions:
        fail("no cells in the LEF files")
    return directions, blocks


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


def db_name(token):
    """The name as the layout database keeps it: an escaped identifier keeps its brackets behind
    backslashes."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.alias = {}
        self.read(directions)

    def read(self, directions):
        with open(self.path) as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens or tokens[0] in ("module", "endmodule", "wire"):
                continue
            if tokens[0] == "endmodule":
                continue
            if tokens[0] in ("input", "output", "inout"):
                self.declare(tokens)
            elif tokens[0] == "assign":
                equal = tokens.index("=")
                self.alias[self.net(tokens[1:equal])] = self.net(tokens[equal + 1:])
            else:
                self.instance(tokens, directions)
        if not self.cells:
            fail(f"{self.path} holds no cells")

    def declare(self, tokens):
        direction = tokens[0]
        rest = tokens[1:]
        bits = [None]
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            bits = range(min(high, low), max(high, low) + 1)
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            for bit in bits:
                self.ports[name if bit is None else f"{name}[{bit}]"] = direction

    def net(self, tokens):
        if not tokens:
            return None
        if re.match(r"^\d+'", tokens[0]):
            value = tokens[0].split("'")[1][1:]
            if value not in ("0", "1"):
                fail(f"{self.path}: constant {tokens[0]} is not one bit")
            return "'" + value
        if len(tokens) == 1:
            return db_name(tokens[0])
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return f"{db_name(tokens[0])}[{tokens[2]}]"
        fail(f"{self.path}: cannot read the net {' '.join(tokens)}")

    def concatenation(self, tokens):
        """The bits of {a, b, ...}, most significant first."""
        if tokens[-1] != "}":
            fail(f"{self.path}: cannot read {' '.join(tokens)}")
        bits = []
        element = []
        for token in tokens[1:]:
            if token in (",", "}"):
                if len(element) == 1 and re.match(r"^\d+'[bB]", element[0]):
                    width, value = element[0].split("'")
                    value = value[1:].replace("_", "").rjust(int(width), "0")
                    bits.extend("'" + bit for bit in value)
                else:
                    bits.append(self.net(element))
                element = []
            else:
                element.append(token)
        return bits

    def instance(self, tokens, directions):
        master, name = tokens[0], db_name(tokens[1])
        if master not in directions:
            fail(f"{self.path}: {name} is a {master}, which no LEF describes")
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                end = position + 2
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                inside = tokens[position + 3:end]
                if inside and inside[0] == "{":
                    bits = self.concatenation(inside)
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                else:
                    net = self.net(inside)
                    if net is not None:
                        pins[pin] = net
                position = end + 1
            else:
                position += 1
        self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                fail(f"{self.path}: assignments of {net} form a loop")
        return net

    def connect(self, directions):
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{self.path}: {name} connects pin {pin}, which {master} lacks")
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))


def read_functions(path):
    """Truth table of each output pin of the combinational cells, over its inputs in name order."""
    functions = {}
    cell = pin = None
    with open(path) as file:
        for line in file:
            match = re.match(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


class Expression:
    """A Liberty function, read by precedence: + and | below ^ below * and &, then ! and '."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
        self.position = 0
        self.tree = self.either()
        if self.position != len(self.tokens):
            fail(f"cannot read the function {text}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def either(self):
        terms = [self.exclusive()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.exclusive())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def exclusive(self):
        terms = [self.both()]
        while self.peek() == "^":
            self.take()
            terms.append(self.both())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def both(self):
        terms = [self.unary()]
        while self.peek() in ("*", "&") or (self.peek() not in (None, "+", "|", "^", ")", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.unary())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", [self.unary()])
        if self.peek() == "(":
            self.take()
            tree = self.either()
            if self.take() != ")":
                fail("unbalanced function")
        else:
            tree = ("name", self.take())
        while self.peek() == "'":
            self.take()
            tree = ("not", [tree])
        return tree

    def names(self, tree=None):
        tree = self.tree if tree is None else tree
        if tree[0] == "name":
            return set() if tree[1] in ("0", "1") else {tree[1]}
        return set().union(*(self.names(part) for part in tree[1]))

    def value(self, values, tree=None):
        tree = self.tree if tree is None else tree
        kind, parts = tree
        if kind == "name":
            return int(parts) if parts in ("0", "1") else values[parts]
        results = [self.value(values, part) for part in parts]
        if kind == "not":
            return 1 - results[0]
        if kind == "and":
            return int(all(results))
        if kind == "or":
            return int(any(results))
        return sum(results) % 2


def truth_table(function):
    expression = Expression(function)
    inputs = sorted(expression.names())
    rows = []
    for index in range(1 << len(inputs)):
        values = {name: (index >> position) & 1 for position, name in enumerate(inputs)}
        if expression.value(values):
            rows.append("".join(str(values[name]) for name in inputs))
    return inputs, rows


def boundary(name, master, blocks):
    return not GENERATED.match(name) or master in blocks


def family(master):
    return re.sub(r"_\d+$", "", master)


class Cones:
    """Structural hashes of the nets of one netlist. A net driven by a boundary cell, a port or
    a constant hashes by name; any other by the function of its driver and the hashes of its
    inputs. Buffers and pairs of inverters are looked through, drive strengths ignored, and
    inputs of one letter (A1, A2) taken as interchangeable."""

    def __init__(self, netlist, directions, blocks):
        self.netlist = netlist
        self.directions = directions
        self.blocks = blocks
        self.hashes = {}

    def source(self, net):
        """The net behind buffers, and its driver."""
        for _ in range(10000):
            if net.startswith("'"):
                return net, ("const", net[1:])
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                return net, driver
            master, pins = self.netlist.cells[driver[0]]
            if BUFFER.match(master) and not boundary(driver[0], master, self.blocks):
                net = pins["A"]
                continue
            return net, driver
        fail(f"buffers behind {net} form a loop")

    def of(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.hashes:
                stack.pop()
                continue
            inputs, key = self.inputs(top)
            missing = [item for item in inputs if item not in self.hashes]
            if missing:
                if len(stack) > 100000:
                    fail(f"combinational loop through {top}")
                stack.extend(missing)
                continue
            self.hashes[top] = self.digest(key(self.hashes))
            stack.pop()
        return self.hashes[net]

    @staticmethod
    def digest(key):
        return hashlib.blake2b(repr(key).encode(), digest_size=12).hexdigest()

    def inputs(self, net):
        """The nets that a net's hash needs, and a function that makes its key from theirs."""
        net, driver = self.source(net)
        if driver is None:
            return [], lambda hashes: ("undriven",)
        if driver[0] == "const":
            return [], lambda hashes: ("const", driver[1])
        if driver[0] == "port":
            return [], lambda hashes: ("port", driver[1])
        name, pin = driver
        master, pins = self.netlist.cells[name]
        if master in TIE:
            return [], lambda hashes: ("const", TIE[master])
        if boundary(name, master, self.blocks):
            return [], lambda hashes: ("cell", name, pin)
        if INVERTER.match(master):
            inner, inner_driver = self.source(pins["A"])
            if inner_driver and inner_driver[0] not in ("port", "const"):
                inner_master, inner_pins = self.netlist.cells[inner_driver[0]]
                if INVERTER.match(inner_master) and not boundary(inner_driver[0], inner_master, self.blocks):
                    behind = inner_pins["A"]
                    return [behind], lambda hashes: ("same", hashes[behind])
        inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                  if self.directions[master][input_pin] == "INPUT"}
        nets = list(inputs.values())

        def key(hashes):
            groups = collections.defaultdict(list)
            for input_pin, input_net in inputs.items():
                groups[input_pin.rstrip("0123456789")].append(hashes[input_net])
            return ("gate", family(master), pin,
                    tuple(sorted((group, tuple(sorted(values))) for group, values in groups.items())))
        return nets, key

    def gates(self, net, limit=100000):
        """The generated cells of a net's cone, buffers included."""
        found = set()
        stack = [net]
        seen = set()
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            driver = self.netlist.driver.get(top)
            if driver is None or driver[0] == "port" or top.startswith("'"):
                continue
            master, pins = self.netlist.cells[driver[0]]
            if boundary(driver[0], master, self.blocks) or master in TIE:
                continue
            found.add(driver[0])
            if len(found) > limit:
                break
            for input_pin, input_net in pins.items():
                if self.directions[master][input_pin] == "INPUT":
                    stack.append(input_net)
        return found


class Logic:
    """The combinational logic of one netlist between its boundary cells, by Liberty function.
    Boundary outputs, ports and undriven nets are inputs, named alike in both netlists. The
    layout names its repair cells freely, so it passes its own test of a boundary cell."""

    def __init__(self, netlist, directions, blocks, tables, bounds=None):
        self.netlist = netlist
        self.directions = directions
        self.blocks = blocks
        self.tables = tables
        self.bounds = bounds or (lambda name, master: boundary(name, master, blocks))

    def node(self, net):
        """('input', name), ('const', value) or ('gate', cell, input nets, rows)."""
        if net.startswith("'"):
            return ("const", int(net[1:]))
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("const", 0)
        if driver[0] == "port":
            return ("input", "port " + driver[1])
        name, pin = driver
        master, pins = self.netlist.cells[name]
        if master in TIE:
            return ("const", int(TIE[master]))
        if self.bounds(name, master):
            return ("input", f"pin {name} {pin}")
        if master not in self.tables or pin not in self.tables[master]:
            fail(f"{name} is a {master}, whose output {pin} has no function in the Liberty file")
        inputs, rows = self.tables[master][pin]
        return ("gate", name, [pins[input_pin] if input_pin in pins else "'0" for input_pin in inputs], rows)

    def cone(self, nets):
        """The nets of the cones of these nets, inputs first."""
        order = []
        done = set()
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                node = self.node(net)
                if expanded or node[0] != "gate":
                    done.add(net)
                    order.append((net, node))
                    continue
                stack.append((net, True))
                for input_net in node[2]:
                    if input_net not in done:
                        stack.append((input_net, False))
        return order

    def simulate(self, order, values, width):
        full = (1 << width) - 1
        result = {}
        for net, node in order:
            if node[0] == "const":
                result[net] = full if node[1] else 0
            elif node[0] == "input":
                result[net] = values(node[1])
            else:
                inputs = [result[input_net] for input_net in node[2]]
                total = 0
                for row in node[3]:
                    term = full
                    for bit, value in zip(row, inputs):
                        term &= value if bit == "1" else full ^ value
                    total |= term
                result[net] = total
        return result


def random_values(seed, width):
    cache = {}

    def values(name):
        if name not in cache:
            digest = b"".join(hashlib.blake2b(f"{seed} {name} {part}".encode(), digest_size=64).digest()
                              for part in range(width // 512))
            cache[name] = int.from_bytes(digest, "little")
        return cache[name]
    return values


def write_cones(logic, nets, inputs, path):
    """Writes the cones of these nets as one module of cells, with output o<k> for nets[k] and
    every input in inputs as a port."""
    names = {}
    lines = []
    for net, node in logic.cone(nets):
        names[net] = f"n{len(names)}"
        if node[0] == "input":
            lines.append(f"  assign {names[net]} = {inputs[node[1]]};")
        elif node[0] == "const":
            lines.append(f"  assign {names[net]} = 1'b{node[1]};")
        else:
            name, pin = logic.netlist.driver[net]
            master = logic.netlist.cells[name][0]
            pins = [f".{input_pin}({names[input_net]})"
                    for input_pin, input_net in zip(logic.tables[master][pin][0], node[2])]
            pins.append(f".{pin}({names[net]})")
            lines.append(f"  {master} g{len(names)} ({', '.join(pins)});")
    outputs = [f"o{index}" for index in range(len(nets))]
    ports = list(inputs.values()) + outputs
    with open(path, "w") as file:
        file.write(f"module cones ({', '.join(ports)});\n")
        file.writelines(f"  input {name};\n" for name in inputs.values())
        file.writelines(f"  output {name};\n" for name in outputs)
        file.writelines(f"  wire {name};\n" for name in names.values())
        file.write("\n".join(lines) + "\n")
        file.writelines(f"  assign {output} = {names[net]};\n" for output, net in zip(outputs, nets))
        file.write("endmodule\n")


def prove_equal(base_logic, patched_logic, pairs, folder, liberty_path):
    """Proves pairs of nets (base, patched) equal. Both sides are written as netlists of one
    module with an output for each pair, and CONE_PROOF, given the folder and the Liberty file,
    writes result.txt with a word for each output: equal, different, undecided, or unchecked
    where a difference ended the proof early. Unchecked outputs go to a further round without
    the different ones. Returns the set of indexes proved equal."""
    command = os.environ.get("CONE_PROOF", "").split()
    if not command:
        fail("CONE_PROOF names no proof command")
    shutil.rmtree(folder, ignore_errors=True)
    proved = set()
    remaining = list(range(len(pairs)))
    # Each difference ends a round early, so a patch with a handful of changed nets in one cone
    # needs as many rounds.
    for round_number in range(1, 13):
        round_folder = os.path.join(folder, f"round{round_number}")
        os.makedirs(os.path.join(round_folder, "in"))
        inputs = {}
        cones = {}
        for side, logic, nets in (("base", base_logic, [pairs[index][0] for index in remaining]),
                                  ("patched", patched_logic, [pairs[index][1] for index in remaining])):
            cones[side] = (logic, nets)
            for _, node in logic.cone(nets):
                if node[0] == "input":
                    inputs.setdefault(node[1], f"i{len(inputs)}")
        for side, (logic, nets) in cones.items():
            write_cones(logic, nets, inputs, os.path.join(round_folder, "in", f"{side}.v"))
        with open(os.path.join(round_folder, "in", "outputs.txt"), "w") as file:
            file.writelines(f"o{position}\n" for position in range(len(remaining)))

        status = subprocess.run(command + [round_folder, liberty_path], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(round_folder, "proof.log"), "w") as file:
            file.write(status.stdout)
        result_path = os.path.join(round_folder, "result.txt")
        if status.returncode != 0 or not os.path.exists(result_path):
            fail(f"the cone proof ended with status {status.returncode}, see {round_folder}/proof.log")
        results = {}
        with open(result_path) as file:
            for line in file:
                words = line.split()
                if len(words) != 2 or words[1] not in ("equal", "different", "undecided", "unchecked"):
                    fail(f"{result_path}: cannot read the line {line.strip()}")
                if words[0] in results:
                    fail(f"{result_path} gives {words[0]} twice")
                results[words[0]] = words[1]
        if set(results) != {f"o{position}" for position in range(len(remaining))}:
            fail(f"{result_path} does not give every output exactly once")
        unchecked = []
        for position, index in enumerate(remaining):
            word = results[f"o{position}"]
            if word == "equal":
                proved.add(index)
            elif word == "unchecked":
                unchecked.append(index)
        counts = collections.Counter(results.values())
        print(f"eco_cones: proof round {round_number} in {round_folder}: " +
              ", ".join(f"{counts[word]} {word}" for word in ("equal", "different", "undecided", "unchecked")))
        remaining = unchecked
        if not remaining:
            break
    return proved


def read_def_cells(path):
    """The cells of a DEF by name, with their masters."""
    cells = {}
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells[match.group(1)] = match.group(2)
    if not cells:
        fail(f"{path} lists no components")
    return cells


def check_layout_netlist(layout, layout_cells, directions, def_path):
    """The netlist must hold the cells of the DEF, with the same masters."""
    for name, (master, _) in layout.cells.items():
        if layout_cells.get(name) != master:
            fail(f"{layout.path} has {name} as a {master}, {def_path} as a {layout_cells.get(name, 'missing cell')}")
    for name, master in layout_cells.items():
        if name not in layout.cells and "OUTPUT" in directions.get(master, {}).values():
            fail(f"{name} ({master}) of {def_path} is missing from {layout.path}")


def endpoints(netlist, directions, blocks):
    """Input pins of boundary cells and output ports, with their nets."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if not boundary(name, master, blocks) or master in TIE:
            continue
        for pin, net in pins.items():
            if directions[master].get(pin) == "INPUT":
                found[(name, pin)] = net
    for name, direction in netlist.ports.items():
        if direction == "output":
            found[("port", name)] = netlist.resolve(name)
    return found


def pattern(name):
    return re.sub(r"\\\[\d+\\\]|\[\d+\]", "[*]", name)


def quote(word):
    if re.match(r"^[A-Za-z0-9_.:/'-]+$", word):
        return word
    if "{" in word or "}" in word:
        fail(f"cannot quote {word}")
    return "{" + word + "}"


def main():
    if len(sys.argv) < 8:
        fail("usage: eco_cones.py BASE_NETLIST PATCHED_NETLIST LAYOUT_NETLIST LAYOUT_DEF PATCH_FILE LIBERTY LEF...")
    base_path, patched_path, layout_path, def_path, patch_path, liberty_path = sys.argv[1:7]
    directions, blocks = read_lef_pins(sys.argv[7:])
    tables = {cell: {pin: truth_table(function) for pin, function in pins.items()}
              for cell, pins in read_functions(liberty_path).items()
              if cell in directions and not any("IQ" in function for function in pins.values())}
    work_folder = os.path.splitext(patch_path)[0] + "_proof"

    base = Netlist(base_path, directions)
    patched = Netlist(patched_path, directions)
    base.connect(directions)
    patched.connect(directions)
    base_cones = Cones(base, directions, blocks)
    patched_cones = Cones(patched, directions, blocks)
    base_ends = endpoints(base, directions, blocks)
    patched_ends = endpoints(patched, directions, blocks)

    if set(base.ports) != set(patched.ports):
        fail("the ports differ: " + " ".join(sorted(set(base.ports) ^ set(patched.ports))[:10]))

    # registers and other boundary cells
    base_cells = {name for name, (master, _) in base.cells.items() if boundary(name, master, blocks)}
    patched_cells = {name for name, (master, _) in patched.cells.items() if boundary(name, master, blocks)}
    new_cells = sorted(patched_cells - base_cells)
    removed_cells = sorted(base_cells - patched_cells)
    retyped = sorted(name for name in base_cells & patched_cells
                     if base.cells[name][0] != patched.cells[name][0])
    if retyped:
        fail(f"{len(retyped)} cells keep their name but change their cell, such as {retyped[0]}")
    for name in new_cells:
        if patched.cells[name][0] in blocks or "dfrbpq" not in patched.cells[name][0]:
            fail(f"{name} is a new {patched.cells[name][0]}; only new flops can be added")

    # cones
    changed = []
    for key, net in sorted(patched_ends.items()):
        if key[0] in new_cells:
            continue
        if key not in base_ends:
            fail(f"{key[0]}/{key[1]} is connected in the patched netlist only")
        if base_cones.of(base_ends[key]) != patched_cones.of(net):
            changed.append(key)
    for key in base_ends:
        if key not in patched_ends and key[0] not in removed_cells:
            fail(f"{key[0]}/{key[1]} is connected in the base netlist only")
    # Synthesis restructures logic far from the change, so a cone that differs in its gates is
    # simulated, and proved, against the base's before it counts as changed.
    restructured = []
    different = []
    undecided = []
    if changed:
        base_logic = Logic(base, directions, blocks, tables)
        patched_logic = Logic(patched, directions, blocks, tables)
        pairs = [(base_ends[key], patched_ends[key]) for key in changed]
        width = 1024
        base_values = base_logic.simulate(base_logic.cone([pair[0] for pair in pairs]), random_values(1, width), width)
        patched_values = patched_logic.simulate(patched_logic.cone([pair[1] for pair in pairs]), random_values(1, width), width)
        candidates = []
        for key, (base_net, patched_net) in zip(changed, pairs):
            if base_values[base_net] != patched_values[patched_net]:
                different.append(key)
            else:
                candidates.append(key)
        if candidates:
            proved = prove_equal(base_logic, patched_logic, [(base_ends[key], patched_ends[key]) for key in candidates],
                                 work_folder, liberty_path)
            for index, key in enumerate(candidates):
                (restructured if index in proved else undecided).append(key)
    changed = sorted(different + undecided)

    for key in changed:
        if key[0] == "port":
            fail(f"the cone of output port {key[1]} changed, which this patch cannot copy")
        if key[1] in CLOCK_PINS:
            fail(f"the clock of {key[0]} changed, which this patch cannot copy")

    # report
    print(f"eco_cones: {len(base.cells)} cells in {base_path}, {len(patched.cells)} in {patched_path}")
    print(f"eco_cones: {len(base_ends)} and {len(patched_ends)} cone ends (boundary cell inputs and output ports)")
    groups = collections.Counter()
    sizes = collections.defaultdict(lambda: [0, 0])
    for name, pin in changed:
        group = (pattern(name), pin)
        groups[group] += 1
        sizes[group][0] += len(base_cones.gates(base_ends[(name, pin)]))
        sizes[group][1] += len(patched_cones.gates(patched_ends[(name, pin)]))
    print(f"eco_cones: {len(different) + len(undecided) + len(restructured)} cone ends differ in their gates: "
          f"{len(restructured)} proved equal to the base (restructured by synthesis), {len(different)} "
          f"different in simulation, {len(undecided)} neither proved nor seen different")
    print(f"eco_cones: {len(changed)} changed cone ends, {len(new_cells)} new and {len(removed_cells)} removed cells")
    print(f"{'changed':>8}  {'base gates':>10}  {'patched':>8}  pin  cells")
    for (group, pin), count in sorted(groups.items()):
        base_size, patched_size = sizes[(group, pin)]
        print(f"{count:>8}  {base_size:>10}  {patched_size:>8}  {pin:<4} {group}")
    for name in new_cells:
        print(f"{'new':>8}  {'':>10}  {'':>8}  {'':<4} {name} ({patched.cells[name][0]})")
    for name in removed_cells:
        print(f"{'removed':>8}  {'':>10}  {'':>8}  {'':<4} {name} ({base.cells[name][0]})")

    # reuse of the layout's logic
    # A net of a changed cone that the routed layout already computes is taken from the cell
    # that drives it there, so that only the logic of the change is new. Candidates are searched
    # and proved in the layout's own netlist rather than by name in the base synthesis, because
    # repair moves inverters and a net can keep its name but carry the complement of its
    # synthesized value. They come from the layout's cones of the registers in the same modules.
    targets = [patched_ends[key] for key in changed]
    for name in new_cells:
        master, pins = patched.cells[name]
        targets += [net for pin, net in pins.items() if directions[master][pin] == "INPUT"]
    prefixes = {name.rpartition(".")[0] for name, _ in changed} | {name.rpartition(".")[0] for name in new_cells}
    prefixes.discard("")

    layout = Netlist(layout_path, directions)
    layout.connect(directions)
    check_layout_netlist(layout, read_def_cells(def_path), directions, def_path)
    base_bounds = {name for name, (master, _) in base.cells.items() if boundary(name, master, blocks)}
    missing = sorted(base_bounds - set(layout.cells))
    if missing:
        fail(f"{len(missing)} registers, macros or named cells of the base are not in the layout, such as {missing[0]}")

    def layout_bounds(name, master):
        return name in base_bounds or master in blocks or master not in tables

    layout_logic = Logic(layout, directions, blocks, tables, layout_bounds)
    patched_logic = Logic(patched, directions, blocks, tables)
    reused = {}
    if targets:
        width = 1024
        full = (1 << width) - 1
        patched_values = patched_logic.simulate(patched_logic.cone(targets), random_values(2, width), width)
        starts = []
        for name, (master, pins) in layout.cells.items():
            if not layout_bounds(name, master) or master in TIE or name.rpartition(".")[0] not in prefixes:
                continue
            starts += [net for pin, net in pins.items() if directions[master].get(pin) == "INPUT"
                       and pin not in CLOCK_PINS | RESET_PINS | SCAN_PINS]
        layout_order = layout_logic.cone(starts)
        layout_values = layout_logic.simulate(layout_order, random_values(2, width), width)
        by_value = {}
        for net, node in layout_order:
            master = layout.cells[node[1]][0] if node[0] == "gate" else ""
            if node[0] == "gate" and not BUFFER.match(master) and not DELAY.match(master):
                by_value.setdefault(layout_values[net], net)
        candidates = []
        for net, node in patched_logic.cone(targets):
            if node[0] == "gate" and patched_values[net] not in (0, full) and patched_values[net] in by_value:
                candidates.append((by_value[patched_values[net]], net))
        if candidates:
            proved = prove_equal(layout_logic, patched_logic, candidates, work_folder + "_reuse", liberty_path)
            for index, (layout_net, patched_net) in enumerate(candidates):
                if index in proved:
                    reused[patched_net] = layout.driver[layout_net]
        print(f"eco_cones: {len(candidates)} nets of the changed cones found in the layout by simulation, "
              f"{len(reused)} proved and taken from the layout's cells")

    # patch
    # The rest of the patched cones is copied, behind its buffers. Each copied cell and net gets
    # the prefix eco_ on its generated name, so it cannot meet a name of the layout.
    lines = ["# written by scripts/eco_cones.py from " + base_path + " and " + patched_path]
    gates = {}
    nets = set()
    read_in_layout = {}

    def reference(net):
        net, driver = patched_cones.source(net)
        if driver is None:
            fail(f"net {net} of the patched netlist has no driver")
        if driver[0] == "const":
            return ["tie", driver[1]]
        if driver[0] == "port":
            read_in_layout[("port", driver[1])] = net
            return ["port", driver[1]]
        if net in reused:
            read_in_layout[("pin",) + tuple(reused[net])] = net
            return ["pin"] + list(reused[net])
        name, pin = driver
        master = patched.cells[name][0]
        if master in TIE:
            return ["tie", TIE[master]]
        if boundary(name, master, blocks):
            if name not in new_cells:
                read_in_layout[("pin", name, pin)] = net
            return ["pin", name, pin]
        if name not in gates:
            gates[name] = master
            stack.append(name)
        nets.add(net)
        return ["net", "eco_" + net]

    connections = []
    stack = []
    for name in new_cells:
        master, pins = patched.cells[name]
        for pin, net in sorted(pins.items()):
            direction = directions[master][pin]
            if direction == "INPUT":
                kind = "clock" if pin in CLOCK_PINS else "tree" if pin in RESET_PINS else "connect"
                connections.append([kind, name, pin] + reference(net))
    for name, pin in changed:
        net = patched_ends[(name, pin)]
        kind = "tree" if pin in RESET_PINS else "endpoint"
        connections.append([kind, name, pin] + reference(net))
    while stack:
        name = stack.pop()
        master, pins = patched.cells[name]
        for pin, net in sorted(pins.items()):
            if directions[master][pin] == "INPUT":
                connections.append(["connect", "eco_" + name, pin] + reference(net))
            elif directions[master][pin] == "OUTPUT":
                connections.append(["connect", "eco_" + name, pin, "net", "eco_" + net])

    # nets that the patch reads in the layout
    # Each one, reused or at a register, macro or port, is proved to carry in the layout the
    # value that the patched netlist gives it. The patch connects an input port behind its
    # port buffer, if it has one, so both nets are proved.
    pairs = []
    counts = collections.Counter()
    reused_pins = set(reused.values())
    for words, patched_net in sorted(read_in_layout.items()):
        if words[0] == "port":
            layout_net = layout.resolve(words[1])
            pairs.append((layout_net, patched_net))
            loads = layout.loads.get(layout_net, [])
            if len(loads) == 1 and BUFFER.match(layout.cells[loads[0][0]][0]) and "X" in layout.cells[loads[0][0]][1]:
                pairs.append((layout.cells[loads[0][0]][1]["X"], patched_net))
            counts["ports"] += 1
            continue
        name, pin = words[1:]
        if name not in layout.cells:
            fail(f"the patch reads {name}/{pin}, which is not in {layout_path}")
        master, pins = layout.cells[name]
        if directions[master].get(pin) != "OUTPUT":
            fail(f"the patch reads {name}/{pin}, which is no output of {master}")
        counts["reused nets" if (name, pin) in reused_pins else "register and macro pins"] += 1
        if pin in pins:
            pairs.append((pins[pin], patched_net))
        elif not layout_bounds(name, master) or patched_logic.node(patched_net) != ("input", f"pin {name} {pin}"):
            fail(f"the patch reads {name}/{pin}, which is open in {layout_path}")
    if pairs:
        proved = prove_equal(layout_logic, patched_logic, pairs, work_folder + "_layout", liberty_path)
        wrong = [pair for index, pair in enumerate(pairs) if index not in proved]
        for layout_net, patched_net in wrong[:20]:
            print(f"eco_cones: layout net {layout_net} is not proved equal to {patched_net} of {patched_path}")
        if wrong:
            fail(f"{len(wrong)} of {len(pairs)} layout nets that the patch reads are not proved to carry their patched value")
    print(f"eco_cones: {len(pairs)} layout nets that the patch reads proved to carry their patched value: " +
          ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))

    for name in removed_cells:
        lines.append(" ".join(["remove", quote(name)]))
    for name in new_cells:
        lines.append(" ".join(["register", quote(name), patched.cells[name][0]]))
        master, pins = patched.cells[name]
        for pin, net in sorted(pins.items()):
            if directions[master][pin] == "OUTPUT":
                lines.append(" ".join(["output", quote(name), pin, quote(net)]))
    for name, master in sorted(gates.items()):
        lines.append(" ".join(["gate", quote("eco_" + name), master]))
    for net in sorted(nets):
        lines.append(" ".join(["net", quote("eco_" + net)]))
    for connection in connections:
        lines.append(" ".join(quote(word) for word in connection))
    with open(patch_path, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"eco_cones: {len(gates)} cells and {len(nets)} nets to copy, {len(connections)} connections, in {patch_path}")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
