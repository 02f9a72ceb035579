# klayout -zz -r flow/congestion.py -rd grid=CONGESTION.txt -rd png=PICTURE.png
import struct
import zlib

import pya

# share of each gcell's tracks in use, the tracks held back by the layer adjustments included
BINS = [
    (0.0, 0.5, 0xe8f5e9, "under 50%"),
    (0.5, 0.7, 0xa5d6a7, "50 to 70%"),
    (0.7, 0.85, 0xfff176, "70 to 85%"),
    (0.85, 1.0, 0xffb74d, "85 to 100%"),
    (1.0, 99.0, 0xe53935, "over 100%"),
]
PANELS = [("Metal3 and Metal5, east-west", ("Metal3", "Metal5")),
          ("Metal2 and Metal4, north-south", ("Metal2", "Metal4"))]

columns_x = []
rows_y = []
core = None
macros = []
cells = {}
for line in open(grid):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] == "grid":
        units = int(words[1])
        columns_x = [int(value) for value in words[2:]]
    elif words[0] == "grid_y":
        rows_y = [int(value) for value in words[1:]]
    elif words[0] == "core":
        core = [int(value) for value in words[1:]]
    elif words[0] == "macro":
        macros.append([int(value) for value in words[1:]])
    else:
        layer, column, row, tracks, use = words[0], int(words[1]), int(words[2]), int(words[3]), int(words[4])
        cells[(layer, column, row)] = (tracks, use)

columns_x.append(core[2])
rows_y.append(core[3])


def under_macro(x1, y1, x2, y2):
    return any(x1 >= m[0] and x2 <= m[2] and y1 >= m[1] and y2 <= m[3] for m in macros)


# bands between the macro rows: A between rows N and C1, B between C2 and S
centre = (core[1] + core[3]) / 2
above = [m for m in macros if m[1] > centre]
below = [m for m in macros if m[3] < centre]
north = max(m[1] for m in above)
south = min(m[3] for m in below)
bands = {"band A": (max(m[3] for m in above if m[1] < north), north),
         "band B": (south, min(m[1] for m in below if m[3] > south))}


def band_of(y):
    for name, (low, high) in bands.items():
        if low <= y < high:
            return name
    return None


layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("congestion")
bin_layers = [layout.layer(index + 1, 0) for index in range(len(BINS))]
macro_layer = layout.layer(len(BINS) + 1, 0)
text_layer = layout.layer(len(BINS) + 2, 0)
width = core[2] - core[0]
height = core[3] - core[1]
gap = 150 * units
summary = {}

for panel, (title, layers) in enumerate(PANELS):
    shift = pya.Trans(0, -panel * (height + gap))
    for row in range(len(rows_y) - 1):
        y1, y2 = rows_y[row], rows_y[row + 1]
        for column in range(len(columns_x) - 1):
            x1, x2 = columns_x[column], columns_x[column + 1]
            covered = under_macro(x1, y1, x2, y2)
            ratio = 0.0
            for layer in layers:
                tracks, use = cells.get((layer, column, row), (0, 0))
                # Metal1 to Metal4 are blocked over the macros, so only Metal5 counts there.
                if tracks == 0 or (covered and layer != "Metal5"):
                    continue
                ratio = max(ratio, use / tracks)
                band = band_of((y1 + y2) / 2)
                if band and not covered:
                    entry = summary.setdefault((band, layer), [0, 0, 0, 0])
                    entry[0] += use
                    entry[1] += tracks
                    entry[2] = max(entry[2], use / tracks)
                    entry[3] += use > tracks
            index = next(i for i, (low, high, _, _) in enumerate(BINS) if low <= ratio < high)
            top.shapes(bin_layers[index]).insert(pya.Box(x1, y1, x2, y2).transformed(shift))
    for box in macros:
        top.shapes(macro_layer).insert(pya.Box(*box).transformed(shift))
    label = pya.Text(title, pya.Trans(pya.Trans.R0, core[0], core[3] + 20 * units).__mul__(shift))
    top.shapes(text_layer).insert(label)

# legend below the panels
base = core[1] - len(PANELS) * (height + gap) + height + 60 * units
step = width // len(BINS)
for index, (_, _, _, name) in enumerate(BINS):
    x = core[0] + index * step
    top.shapes(bin_layers[index]).insert(pya.Box(x, base - 40 * units, x + 40 * units, base))
    top.shapes(text_layer).insert(pya.Text(name, pya.Trans(pya.Trans.R0, x + 50 * units, base - 35 * units)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("default-text-size", "60")
view.show_layout(layout, False)
view.max_hier()
for properties in view.each_layer():
    source = properties.source_layer
    if source <= len(BINS):
        properties.fill_color = BINS[source - 1][2]
        properties.frame_color = BINS[source - 1][2]
        properties.dither_pattern = 0
    elif source == len(BINS) + 1:
        properties.fill_color = 0xbdbdbd
        properties.frame_color = 0x606060
        properties.dither_pattern = 0
    else:
        properties.frame_color = 0x000000
# the titles stand above the panels, outside the shapes' box
bounds = top.dbbox().enlarged(20, 20)
bounds.top += 80
pixels = 1200
view.save_image_with_options(png, pixels, round(pixels * bounds.height() / bounds.width()), 0, 0, 0, bounds, False)

note = b"Comment\0generated by flow/congestion.py from " + grid.encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
image = open(png, "rb").read()
open(png, "wb").write(image[:33] + chunk + image[33:])

for (band, layer), (use, tracks, worst, over) in sorted(summary.items()):
    print(f"congestion: {band} {layer}: {100 * use / tracks:.0f}% of the tracks in use, "
          f"worst gcell {100 * worst:.0f}%, {over} gcells over")
