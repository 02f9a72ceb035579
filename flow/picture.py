# klayout -zz -r flow/picture.py -rd placed=PLACED.def -rd png=PICTURE.png -rd lefs="A.lef B.lef"
import re
import struct
import zlib

import pya

LINES = 6
COLOURS = {
    "line 0": 0xe6194b, "line 1": 0xf58231, "line 2": 0xffe119,
    "line 3": 0x3cb44b, "line 4": 0x4363d8, "line 5": 0x911eb4,
    "register ring": 0x000000, "group input": 0x42d4f4, "output merge": 0xf032e6,
    "other": 0xa9a9a9, "macro": 0xd8d8d8,
}


def unit_of(name):
    plain = name.replace("\\", "")
    found = re.match(r"gen_line\[(\d+)\]\.", plain)
    if found:
        return "line " + found.group(1)
    for prefix, unit in (("u_register_ring.", "register ring"), ("u_group_input.", "group input"),
                         ("u_output_merge.", "output merge")):
        if plain.startswith(prefix):
            return unit
    return None


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


text = open(placed).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.findall(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;",
                        text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")], re.M)
sizes = read_sizes(lefs.split())

# Synthesis leaves only registers and macros with their module's name, so every other cell
# takes the unit that most of the named cells on its nets belong to. Eight rounds reach the
# middle of the deepest cones (multipliers and adder trees).
unit = {name: unit_of(name) for name, _, _, _, _ in components}
nets = [re.findall(r"\( (\S+) \S+ \)", entry)
        for entry in text[text.index("\nNETS "):text.index("\nEND NETS")].split("\n    - ")]
for _ in range(8):
    votes = {}
    for pins in nets:
        if len(pins) > 40:
            continue
        named = [unit[inst] for inst in pins if unit.get(inst)]
        if not named:
            continue
        for inst in pins:
            if inst in unit and unit[inst] is None:
                for owner in named:
                    votes.setdefault(inst, {}).setdefault(owner, 0)
                    votes[inst][owner] += 1
    for inst, count in votes.items():
        unit[inst] = max(sorted(count), key=count.get)

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("placement")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}
outline = layout.layer(len(COLOURS) + 1, 0)
top.shapes(outline).insert(pya.Box(*die))

# legend below the die
step = (die[2] - die[0]) // len(COLOURS)
for index, name in enumerate(COLOURS):
    x = die[0] + index * step
    top.shapes(layers[name]).insert(pya.Box(x, die[1] - 120 * units, x + 40 * units, die[1] - 80 * units))
    top.shapes(outline).insert(pya.Text(name, pya.Trans(pya.Trans.R0, x + 50 * units, die[1] - 115 * units)))
for name, master, x, y, orientation in components:
    width, height = sizes[master]
    width, height = round(width * units), round(height * units)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + width, int(y) + height)
    if master.startswith("RM_"):
        top.shapes(layers["macro"]).insert(box)
        plain = name.replace("\\", "")
        line = re.match(r"gen_line\[(\d+)\]", plain).group(1)
        part = "store" if "u_store" in plain else ("even" if "even" in plain else "odd")
        label = pya.Text(f"line {line} {part}", pya.Trans(box.center()))
        label.halign = pya.HAlign.HAlignCenter
        label.valign = pya.VAlign.VAlignCenter
        top.shapes(layers["macro"]).insert(label)
    else:
        top.shapes(layers[unit[name] or "other"]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("default-text-size", "50")
view.show_layout(layout, False)
view.max_hier()
for properties in view.each_layer():
    if properties.source_layer > len(COLOURS):
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
        continue
    colour = list(COLOURS.values())[properties.source_layer - 1]
    properties.fill_color = colour
    properties.frame_color = 0x606060 if colour == COLOURS["macro"] else colour
    properties.dither_pattern = 0
box = pya.DBox(die[0] / units, (die[1] - 150 * units) / units, die[2] / units, die[3] / units).enlarged(20, 20)
width = 1200
view.save_image_with_options(png, width, round(width * box.height() / box.width()), 0, 0, 0, box, False)

# the picture says where it comes from, in a text chunk after the header
note = b"Comment\0generated by flow/picture.py from " + placed.encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
image = open(png, "rb").read()
open(png, "wb").write(image[:33] + chunk + image[33:])
