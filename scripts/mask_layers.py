# klayout -b -r scripts/mask_layers.py -rd base=A.gds -rd revision=B.gds -rd report=OUT.txt
# Writes each GDS layer of the two layouts, and whether its drawn shapes differ. Both layouts
# are hierarchies of the same cells under one top cell, so a layer differs where the top cell's
# own shapes differ on it, where a cell placed in one top and not, or not in the same place,
# in the other draws on it, or where a cell of the same name is drawn differently.
import sys

import klayout.db as db

base_path = globals().get("base")
revision_path = globals().get("revision")
report_path = globals().get("report")
if not base_path or not revision_path or not report_path:
    sys.exit("mask_layers: give base, revision and report")

layouts = []
for path in (base_path, revision_path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"mask_layers: {path} has {len(layout.top_cells())} top cells")
    layouts.append(layout)

keys = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype)
               for layout in layouts for index in layout.layer_indexes()})
if not keys:
    sys.exit("mask_layers: no layers")


def own_region(cell, layout, key):
    """The shapes of one cell itself on a layer, without the cells below it."""
    region = db.Region()
    index = layout.find_layer(*key)
    if index is not None:
        region.insert(cell.shapes(index))
    return region


def layers_drawn(layout, cell_index, cache):
    """The layers that a cell draws on, with the cells below it."""
    if cell_index in cache:
        return cache[cell_index]
    cell = layout.cell(cell_index)
    drawn = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            drawn.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        drawn |= layers_drawn(layout, child, cache)
    cache[cell_index] = drawn
    return drawn


tops = [layout.top_cell() for layout in layouts]
caches = [{}, {}]
reasons = {key: [] for key in keys}

# cells drawn differently under the same name
names = [{layout.cell(index).name for index in range(layout.cells())} for layout in layouts]
for name in sorted((names[0] & names[1]) - {tops[0].name, tops[1].name}):
    cells = [layout.cell(name) for layout in layouts]
    for key in keys:
        regions = [own_region(cell, layout, key) for cell, layout in zip(cells, layouts)]
        if not (regions[0] ^ regions[1]).is_empty():
            reasons[key].append(f"cell {name}")

# placed cells
placements = []
for layout, top in zip(layouts, tops):
    found = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        array = (instance.na, instance.nb, str(instance.a), str(instance.b)) if instance.is_regular_array() else ()
        found.setdefault((name, str(instance.trans), array), []).append(instance.cell_index)
    placements.append(found)
for side, (own, other) in enumerate(((placements[0], placements[1]), (placements[1], placements[0]))):
    layout = layouts[side]
    for place, cell_indexes in own.items():
        extra = len(cell_indexes) - len(other.get(place, []))
        if extra > 0:
            for key in layers_drawn(layout, cell_indexes[0], caches[side]):
                reasons.setdefault(key, []).append(f"{'base' if side == 0 else 'revision'} places {place[0]}")

# the top cell's own shapes
for key in keys:
    regions = [own_region(top, layout, key) for top, layout in zip(tops, layouts)]
    difference = regions[0] ^ regions[1]
    if not difference.is_empty():
        reasons[key].append(f"top shapes, {difference.area() / 1e6:.3f} um2 of exclusive or")

lines = []
for key in sorted(reasons):
    found = reasons[key]
    lines.append(f"{key[0]}/{key[1]} {'differs' if found else 'same'} {len(found)} {found[0] if found else ''}".rstrip())
    print(lines[-1])
differing = sum(1 for found in reasons.values() if found)
with open(report_path, "w") as file:
    file.write(f"# written by scripts/mask_layers.py from {base_path} and {revision_path}: GDS layer/datatype, "
               f"verdict, number of causes, the first cause\n")
    file.writelines(line + "\n" for line in lines)
print(f"mask_layers: {differing} of {len(reasons)} layers differ")
