# QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/layout_picture.py -rd routed=FINAL.def
#     -rd lefs="A.lef B.lef" -rd png=PICTURE.png
import re

import numpy
import pya

UNITS = ["line 0", "line 1", "line 2", "line 3", "line 4", "line 5",
         "estimators", "register ring", "group input", "output merge", "spare cells", "other"]
COLOURS = [0xe6194b, 0xf58231, 0xffe119, 0x3cb44b, 0x4363d8, 0x911eb4,
           0x9a6324, 0x000000, 0x42d4f4, 0xf032e6, 0x00ff7f, 0xa9a9a9]
MACRO_FILL = 0xd8d8d8
STRAP_COLOUR = (40, 40, 90, 45)
WIDTH = 1200
MARGIN = 10
LEGEND_HEIGHT = 58


def unit_of(name):
    plain = name.replace("\\", "")
    found = re.match(r"gen_line\[(\d+)\]\.(u_line|u_estimator)\.", plain)
    if found:
        if found.group(2) == "u_estimator":
            return UNITS.index("estimators")
        return int(found.group(1))
    for prefix, unit in (("u_register_ring.", "register ring"), ("u_group_input.", "group input"),
                         ("u_output_merge.", "output merge"), ("spare_", "spare cells")):
        if plain.startswith(prefix):
            return UNITS.index(unit)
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


def colour(value, alpha=255):
    return pya.QColor((value >> 16) & 0xff, (value >> 8) & 0xff, value & 0xff, alpha)


def font(pixels, bold=False):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(max(1, int(pixels)))
    result.setBold(bold)
    return result


# routed DEF, one pass
sizes = read_sizes(lefs.split())
units_per_micron = None
die = None
components = []
nets = []
stripes = []
section = None
net_pins = None
with open(routed) as file:
    for line in file:
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units_per_micron = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif line.startswith(("COMPONENTS ", "NETS ", "SPECIALNETS ")):
                section = line.split()[0]
            continue
        if line.startswith("END " + section):
            section = None
            continue
        if section == "COMPONENTS":
            found = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                name, master, x, y, orientation = found.groups()
                components.append((name, master, int(x), int(y), orientation))
        elif section == "NETS":
            if line.startswith("    - "):
                net_pins = []
                nets.append(net_pins)
            if net_pins is not None:
                net_pins.extend(re.findall(r"\( (\S+) \S+ \)", line.split("+")[0]))
                if "+" in line or ";" in line:
                    net_pins = None
        else:
            found = re.search(r"(?:ROUTED|NEW) (TopMetal1|Metal5) (\d+) \+ SHAPE STRIPE "
                              r"\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if found and int(found.group(2)) >= 3000:
                _, width, x0, y0, x1, y1 = found.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                stripes.append((int(width), int(x0), int(y0), int(x1), int(y1)))
if units_per_micron is None or die is None or not components or not nets:
    raise RuntimeError(f"layout_picture: {routed} lacks units, die area, components or nets")

# Only registers and macros keep their module's name through synthesis and repair. Every other
# cell joins the unit that most named cells on its nets belong to, and eight rounds of this
# reach the middle of the deepest cones (multipliers and adder trees).
unit = {}
for name, master, _, _, _ in components:
    if not master.startswith(("sg13g2_fill", "sg13g2_decap", "RM_")):
        unit[name] = unit_of(name)
for _ in range(8):
    votes = {}
    for pins in nets:
        if len(pins) > 40:
            continue
        named = [unit[inst] for inst in pins if unit.get(inst) is not None]
        if not named:
            continue
        for inst in pins:
            if inst in unit and unit[inst] is None:
                count = votes.setdefault(inst, [0] * len(UNITS))
                for owner in named:
                    count[owner] += 1
    if not votes:
        break
    for inst, count in votes.items():
        unit[inst] = count.index(max(count))

# scale
die_width = (die[2] - die[0]) / units_per_micron
die_height = (die[3] - die[1]) / units_per_micron
scale = (WIDTH - 2 * MARGIN) / die_width
plot_width = WIDTH - 2 * MARGIN
plot_height = round(die_height * scale)
height = plot_height + 2 * MARGIN + LEGEND_HEIGHT


def to_pixels(x, y):
    return (MARGIN + (x - die[0]) / units_per_micron * scale,
            MARGIN + plot_height - (y - die[1]) / units_per_micron * scale)


def placed_size(master, orientation):
    size_x, size_y = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        return size_y, size_x
    return size_x, size_y


# cell area of each unit in every pixel
cells = [(unit[name] if unit[name] is not None else UNITS.index("other"), master, x, y, orientation)
         for name, master, x, y, orientation in components if name in unit]
unit_index = numpy.array([cell[0] for cell in cells])
extent = numpy.array([placed_size(master, orientation) for _, master, _, _, orientation in cells])
left = numpy.array([(cell[2] - die[0]) / units_per_micron for cell in cells]) * scale
bottom = numpy.array([(cell[3] - die[1]) / units_per_micron for cell in cells]) * scale
right = left + extent[:, 0] * scale
top = bottom + extent[:, 1] * scale
area = numpy.zeros((len(UNITS), plot_height + 1, plot_width + 1))
span_x = int(numpy.ceil((right - left).max())) + 1
span_y = int(numpy.ceil((top - bottom).max())) + 1
for step_x in range(span_x):
    column = numpy.floor(left).astype(int) + step_x
    overlap_x = numpy.clip(numpy.minimum(right, column + 1) - numpy.maximum(left, column), 0, None)
    for step_y in range(span_y):
        row = numpy.floor(bottom).astype(int) + step_y
        overlap_y = numpy.clip(numpy.minimum(top, row + 1) - numpy.maximum(bottom, row), 0, None)
        share = overlap_x * overlap_y
        keep = share > 0
        numpy.add.at(area, (unit_index[keep], numpy.clip(row[keep], 0, plot_height),
                            numpy.clip(column[keep], 0, plot_width)), share[keep])
area = area[:, :plot_height, :plot_width][:, ::-1, :]

# A box of 5 x 5 pixels (about 15 um) smooths out the rows, which are only a pixel or two high.
padded = numpy.pad(area, ((0, 0), (2, 2), (2, 2)))
summed = padded.cumsum(axis=1).cumsum(axis=2)
summed = numpy.pad(summed, ((0, 0), (1, 0), (1, 0)))
area = (summed[:, 5:, 5:] - summed[:, :-5, 5:] - summed[:, 5:, :-5] + summed[:, :-5, :-5]) / 25

# Each pixel takes the colour of its largest unit, faded towards white where the rows are
# sparse. The fade is kept to six steps so that the PNG stays small.
coverage = numpy.clip(area.sum(axis=0), 0, 1)
strength = numpy.round(coverage * 6) / 6
palette = numpy.array([[(value >> 16) & 0xff, (value >> 8) & 0xff, value & 0xff] for value in COLOURS], float)
chosen = palette[area.argmax(axis=0)]
pixels = numpy.full((height, WIDTH, 3), 255, numpy.uint8)
pixels[MARGIN:MARGIN + plot_height, MARGIN:MARGIN + plot_width] = numpy.round(
    255 - (255 - chosen) * (0.15 + 0.85 * strength)[:, :, None] * (strength > 0)[:, :, None])
data = b"P6\n%d %d\n255\n" % (WIDTH, height) + pixels.tobytes()
image = pya.QImage()
if not image.loadFromData(data, len(data), "PPM"):
    raise RuntimeError("layout_picture: the raster did not load")
image = image.convertToFormat(pya.QImage.Format_RGB32)
if "DejaVu Sans" not in pya.QFontDatabase().families():
    raise RuntimeError("layout_picture: font DejaVu Sans is missing (Debian package fonts-dejavu-core)")
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

# die outline
painter.setPen(pya.QPen(pya.QBrush(colour(0x000000)), 1))
painter.setBrush(pya.QBrush())
painter.drawRect(pya.QRectF(MARGIN - 0.5, MARGIN - 0.5, plot_width + 1, plot_height + 1))

# macros
labels = []
painter.setPen(pya.QPen(pya.QBrush(colour(0x606060)), 1))
painter.setBrush(pya.QBrush(colour(MACRO_FILL)))
for name, master, x, y, orientation in components:
    if not master.startswith("RM_"):
        continue
    size_x, size_y = placed_size(master, orientation)
    corner_x, corner_y = to_pixels(x, y)
    box = pya.QRectF(corner_x, corner_y - size_y * scale, size_x * scale, size_y * scale)
    painter.drawRect(box)
    plain = name.replace("\\", "")
    line = re.match(r"gen_line\[(\d+)\]", plain).group(1)
    part = "ref" if "u_store" in plain else ("even" if "u_bank_even" in plain else "odd")
    labels.append((master, box, f"L{line} {part}"))

# power straps
no_pen = pya.QPen(pya.QBrush(pya.QColor(0, 0, 0, 0)), 0)
painter.setPen(no_pen)
painter.setBrush(pya.QBrush(pya.QColor(*STRAP_COLOUR)))
for width, x0, y0, x1, y1 in stripes:
    half = width / 2
    left_x, top_y = to_pixels(min(x0, x1) - half, max(y0, y1) + half)
    right_x, bottom_y = to_pixels(max(x0, x1) + half, min(y0, y1) - half)
    painter.drawRect(pya.QRectF(left_x, top_y, max(right_x - left_x, 1), max(bottom_y - top_y, 1)))

# Labels of one macro type share the largest size that fits every one of them inside its
# macro, so no label can reach a neighbour.
painter.setPen(pya.QPen(pya.QBrush(colour(0x202020)), 1))
reference = 100
for master in sorted({label[0] for label in labels}):
    same = [label for label in labels if label[0] == master]
    metrics = pya.QFontMetricsF(font(reference, True))
    size = min(min(0.55 * box.width / metrics.horizontalAdvance(text),
                   0.32 * box.height / metrics.height()) * reference for _, box, text in same)
    painter.setFont(font(size, True))
    for _, box, text in same:
        painter.drawText(box, int(pya.Qt.AlignCenter), text)

# Spare islands are small beside the units, so each gets a frame round its cells.
islands = {}
for name, master, x, y, orientation in components:
    found = re.match(r"spare_(\d+)_", name)
    if found:
        size_x, size_y = placed_size(master, orientation)
        box = islands.setdefault(found.group(1), [x, y, x, y])
        box[0] = min(box[0], x)
        box[1] = min(box[1], y)
        box[2] = max(box[2], x + size_x * units_per_micron)
        box[3] = max(box[3], y + size_y * units_per_micron)
painter.setPen(pya.QPen(pya.QBrush(colour(COLOURS[UNITS.index("spare cells")])), 2))
painter.setBrush(pya.QBrush())
for left_x, bottom_y, right_x, top_y in islands.values():
    corner_x, corner_y = to_pixels(left_x, top_y)
    far_x, far_y = to_pixels(right_x, bottom_y)
    painter.drawRect(pya.QRectF(corner_x - 1, corner_y - 1, far_x - corner_x + 2, far_y - corner_y + 2))

# legend and scale bar
painter.setFont(font(12))
metrics = pya.QFontMetricsF(font(12))
entries = [(name, value) for name, value in zip(UNITS, COLOURS)] + [("macro", MACRO_FILL), ("power strap", None)]
x = MARGIN
y = MARGIN + plot_height + 14
for name, value in entries:
    if x + 20 + metrics.horizontalAdvance(name) > WIDTH - MARGIN:
        x = MARGIN
        y += 22
    if value is None:
        painter.setPen(no_pen)
        painter.setBrush(pya.QBrush(pya.QColor(*STRAP_COLOUR[:3], 120)))
        painter.drawRect(pya.QRectF(x + 5, y, 4, 14))
    else:
        painter.setPen(pya.QPen(pya.QBrush(colour(0x606060)), 1))
        painter.setBrush(pya.QBrush(colour(value)))
        painter.drawRect(pya.QRectF(x, y, 14, 14))
    painter.setPen(pya.QPen(pya.QBrush(colour(0x000000)), 1))
    painter.drawText(pya.QPointF(x + 19, y + 12), name)
    x += 19 + metrics.horizontalAdvance(name) + 18
bar = 500 * scale
if x + bar + 10 + metrics.horizontalAdvance("500 um") > WIDTH - MARGIN:
    x = MARGIN
    y += 22
painter.setPen(pya.QPen(pya.QBrush(colour(0x000000)), 2))
painter.drawLine(pya.QPointF(x, y + 7), pya.QPointF(x + bar, y + 7))
painter.drawLine(pya.QPointF(x, y + 2), pya.QPointF(x, y + 12))
painter.drawLine(pya.QPointF(x + bar, y + 2), pya.QPointF(x + bar, y + 12))
painter.setPen(pya.QPen(pya.QBrush(colour(0x000000)), 1))
painter.drawText(pya.QPointF(x + bar + 6, y + 12), "500 um")
painter.end()

image.setText("Comment", "generated by flow/layout_picture.py from " + routed)
if not image.save(png, "PNG"):
    raise RuntimeError(f"layout_picture: could not write {png}")
