#!/usr/bin/env python3
"""Writes a bad copy of a placed or routed DEF, or of a global placement DEF, for one floorplan check.

bad_inputs.py CASE SOURCE TARGET, where CASE is one of the names in CASES.
"""
import os
import re
import sys


def die_right(text):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    return int(die.group(3))


def moved_pin(text):
    """grp_start goes from the west edge to the east edge."""
    entry = re.compile(
        r"(- grp_start \+ NET .*?\+ LAYER \S+ \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)\s*"
        r"\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )\w+ ;",
        re.S,
    )
    found = entry.search(text)
    half_width = (int(found.group(3)) - int(found.group(2))) // 2
    moved = f"{found.group(1)}{die_right(text) - half_width} {found.group(5)}{found.group(6)}N ;"
    return text[: found.start()] + moved + text[found.end():]


def cell_in_halo(text):
    """One cell goes to 2 um below the pin edge of the bank of line 0 in row N."""
    macro = re.search(r"- gen_line\\\[0\\\]\.u_line\.u_bank_even\.u_macro \S+ \+ \w+ \( (-?\d+) (-?\d+) \)", text)
    x, y = int(macro.group(1)) + 100000, int(macro.group(2)) - 2000 - 3780
    return re.sub(r"(- \S+ sg13g2_inv_1 \+ PLACED \( )-?\d+ -?\d+( \) \w+ ;)",
                  lambda m: f"{m.group(1)}{x} {y}{m.group(2)}", text, count=1)


def flipped_macro(text):
    """The bank of line 0 in row N turns its pins to the north edge of the core."""
    return re.sub(r"(- gen_line\\\[0\\\]\.u_line\.u_bank_even\.u_macro \S+ \+ \w+ \( -?\d+ -?\d+ \) )N ;",
                  r"\1FS ;", text, count=1)


def pin_on_top_metal(text):
    """out_valid gets its pin on TopMetal2."""
    return re.sub(r"(- out_valid \+ NET .*?\+ LAYER )\S+", r"\1TopMetal2", text, count=1, flags=re.S)


def open_scan_enable(text):
    """One flop loses the connection of its scan enable."""
    return re.sub(r" \( \S+ SCE \)", "", text, count=1)


def logic_before_plain_flop(text):
    """A scan flop whose D comes from a logic gate becomes a plain flop, scan pins gone."""
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    masters = dict(re.findall(r"^\s*- (\S+) (\S+) ", text[start:end], re.M))
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    chosen = None
    for entry in re.split(r"\n\s*- ", nets):
        pins = re.findall(r"\( (\S+) (\S+) \)", entry)
        drivers = [inst for inst, pin in pins
                   if pin in ("X", "Y") and inst in masters and not re.match(r"sg13g2_(buf|inv)_", masters[inst])]
        flops = [inst for inst, pin in pins if pin == "D" and masters.get(inst) == "sg13g2_sdfrbpq_1"]
        if drivers and flops:
            chosen = flops[0]
            break
    if chosen is None:
        return text
    name = re.escape(chosen)
    text = re.sub(rf"(\n\s*- {name} )sg13g2_sdfrbpq_1 ", r"\1sg13g2_dfrbpq_1 ", text, count=1)
    return re.sub(rf" \( {name} SC[DE] \)", "", text)


def chain_from_logic(text):
    """The first of two or more buffers or delay cells before a plain flop is fed by a logic gate."""
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    masters = dict(re.findall(r"^\s*- (\S+) (\S+) ", text[start:end], re.M))
    nets_start = text.index("\nNETS ")
    nets_end = text.index("\nEND NETS")
    driver = {}
    net_of = {}
    for entry in re.split(r"\n\s*- ", text[nets_start:nets_end])[1:]:
        net = entry.split(None, 1)[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ", 1)[0]):
            if inst not in masters:
                continue
            net_of[inst, pin] = net
            if pin in ("X", "Y", "Q"):
                driver[net] = inst, pin

    def repeater(inst):
        return re.match(r"sg13g2_(buf|dlygate4sd\d)_\d+$", masters[inst])

    def flop(inst):
        return re.match(r"sg13g2_s?dfrbpq_\d+$", masters[inst])

    # a chain with a delay cell where the layout has one
    chains = []
    for inst, master in masters.items():
        if not re.match(r"sg13g2_dfrbpq_\d+$", master):
            continue
        chain = []
        source = driver.get(net_of.get((inst, "D")))
        while source and repeater(source[0]):
            chain.append(source[0])
            source = driver.get(net_of.get((source[0], "A")))
        if len(chain) >= 2 and source and flop(source[0]) and source[1] == "Q":
            chains.append(chain)
    delayed = [chain for chain in chains if any("dlygate" in masters[inst] for inst in chain)]
    chosen = (delayed or chains or [[None]])[0][-1]
    logic = next((net for net, (inst, pin) in driver.items()
                  if re.match(r"sg13g2_(nand|nor|and|or|xor|xnor|a2|o2)", masters[inst])), None)
    if chosen is None or logic is None:
        return text
    pin = f" ( {chosen} A )"
    at = text.index(pin, nets_start)
    text = text[:at] + text[at + len(pin):]
    entry = re.compile(rf"\n\s*- {re.escape(logic)} ")
    found = entry.search(text, nets_start)
    return text[: found.end() - 1] + pin + text[found.end() - 1:]


def setting(name):
    """A number set in the flow's settings."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "settings.tcl")
    with open(path) as stream:
        return float(re.search(rf"^set {name} (\S+)", stream.read(), re.M).group(1))


def far_spare(text):
    """Every spare nand2 within reach of a register of line 0 takes the place of an ordinary nand2
    at least 400 um further east (or west, past the middle of the die)."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    reach = (setting("spare_reach") + 20) * units
    step = 400 * units
    middle = die_right(text) // 2
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    placed = re.compile(r"^(\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)( ;)", re.M)
    registers = []
    spares = []
    ordinary = []
    for found in placed.finditer(text, start, end):
        name, master = found.group(2), found.group(3)
        x, y = int(found.group(4)), int(found.group(5))
        if re.match(r"spare_\d+_nand2_1_\d+$", name):
            spares.append(found)
        elif master == "sg13g2_nand2_1" and not name.startswith("spare_"):
            ordinary.append((x, y, found.group(7)))
        elif name.startswith(r"gen_line\[0\].u_line.") and re.match(r"sg13g2_s?dfrbpq_", master):
            registers.append((x, y))
    moves = []
    for found in spares:
        x, y = int(found.group(4)), int(found.group(5))
        if not any((x - rx) ** 2 + (y - ry) ** 2 <= reach ** 2 for rx, ry in registers):
            continue
        direction = 1 if x < middle else -1
        places = [place for place in ordinary if (place[0] - x) * direction >= step]
        if not places:
            continue
        to_x, to_y, orientation = min(places, key=lambda p: (p[0] - x - direction * step) ** 2 + (p[1] - y) ** 2)
        moves.append((found, f"{found.group(1)}{to_x} {to_y}{found.group(6)}{orientation}{found.group(8)}"))
    for found, line in reversed(moves):
        text = text[: found.start()] + line + text[found.end():]
    return text


def hook_spare(text, spare_name, pin_name):
    """Pin pin_name of the first spare whose name matches spare_name moves from its tie onto the
    output net of a logic gate."""
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    masters = dict(re.findall(r"^\s*- (\S+) (\S+) ", text[start:end], re.M))
    spare = next((name for name in masters if re.match(spare_name, name)), None)
    nets_start = text.index("\nNETS ")
    nets_end = text.index("\nEND NETS")
    logic = None
    for entry in re.split(r"\n\s*- ", text[nets_start:nets_end])[1:]:
        net = entry.split(None, 1)[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ", 1)[0])
        if any(pin in ("X", "Y") and not inst.startswith("spare_")
               and re.match(r"sg13g2_(nand|nor|and|or|xor|xnor|a2|o2)", masters.get(inst, ""))
               for inst, pin in pins):
            logic = net
            break
    if spare is None or logic is None:
        return text
    pin = f" ( {spare} {pin_name} )"
    at = text.index(pin, nets_start)
    text = text[:at] + text[at + len(pin):]
    found = re.compile(rf"\n\s*- {re.escape(logic)} ").search(text, nets_start)
    return text[: found.end() - 1] + pin + text[found.end() - 1:]


def used_spare(text):
    """Input A of the first spare nand2 moves from its tie onto the output net of a logic gate."""
    return hook_spare(text, r"spare_\d+_nand2_1_\d+$", "A")


def used_spare_flop(text):
    """D of the first spare flop moves from its tie onto the output net of a logic gate, and its
    Q drives a net of its own. It is checked as an ECO layout, where a used spare flop is held to
    the scan rules."""
    text = hook_spare(text, r"spare_\d+_sdfrbpq_1_\d+$", "D")
    found = re.search(r"^\s*- (spare_\d+_sdfrbpq_1_\d+) ", text, re.M)
    header = re.search(r"^NETS (\d+) ;", text, re.M)
    net = f"\n    - spare_flop_output ( {found.group(1)} Q ) + USE SIGNAL ;"
    text = text[:header.start()] + f"NETS {int(header.group(1)) + 1} ;" + net + text[header.end():]
    return text


def open_used_spare(text):
    """The first spare nand2 is used on its input A, and its input B is left open. It is checked
    as an ECO layout, where a used spare must have every input driven."""
    text = hook_spare(text, r"spare_\d+_nand2_1_\d+$", "A")
    found = re.search(r"^\s*- (spare_\d+_nand2_1_\d+) ", text, re.M)
    pin = f" ( {found.group(1)} B )"
    nets_start = text.index("\nNETS ")
    at = text.index(pin, nets_start)
    return text[:at] + text[at + len(pin):]


def no_spares(text):
    """Every spare and spare tie is taken out, with its pins on the nets."""
    text = re.sub(r"\n\s*- spare_\d+_\w+ sg13g2_\w+ [^;]*;", "", text)
    return re.sub(r" \( spare_\d+_\w+ \w+ \)", "", text)


def overfull(text):
    """Every cell of the global placement is there twenty times."""
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    lines = text[start:end].split("\n")
    copies = [re.sub(r"^(\s*- \S+)", rf"\1_copy{n}", line)
              for n in range(19) for line in lines if re.match(r"\s*- \S+ sg13g2_", line)]
    return text[:end] + "\n" + "\n".join(copies) + text[end:]


CASES = {
    "moved_pin": (moved_pin, "pin-sides"),
    "cell_in_halo": (cell_in_halo, "keep-outs"),
    "flipped_macro": (flipped_macro, "macro-orientation"),
    "pin_on_top_metal": (pin_on_top_metal, "routing-layers"),
    "open_scan_enable": (open_scan_enable, "scan-flops"),
    "logic_before_plain_flop": (logic_before_plain_flop, "scan-flops"),
    "chain_from_logic": (chain_from_logic, "scan-flops"),
    "overfull": (overfull, "utilization"),
    "far_spare": (far_spare, "spares"),
    "used_spare": (used_spare, "spares"),
    "used_spare_flop": (used_spare_flop, "scan-flops"),
    "open_used_spare": (open_used_spare, "spares"),
    "no_spares": (no_spares, "spares"),
}

if __name__ == "__main__":
    case, source, target = sys.argv[1:4]
    with open(source) as stream:
        text = stream.read()
    bad = CASES[case][0](text)
    if bad == text:
        sys.exit(f"{case}: {source} has nothing to change")
    with open(target, "w") as stream:
        stream.write(bad)
