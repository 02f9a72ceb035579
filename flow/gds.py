# klayout -zz -r flow/gds.py -rd routed=FINAL.def -rd gds=FINAL.gds -rd lefs="TECH.lef CELLS.lef .."
#     -rd cells="CELLS.gds .." -rd map=LAYERS.map -rd top=NAME
import re

import pya

# The LEF files are given with full paths, since a technology file would look for them beside
# the DEF and stream the layout without its vias.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.map_file = map
config.read_lef_with_def = False
config.produce_lef_pins = True
config.dbu = 0.001
layout = pya.Layout()
layout.read(routed, options)

masters = set()
for path in lefs.split():
    masters.update(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))

# cell layouts
# Every cell of the DEF takes the layout of the kit's GDS in place of its LEF view.
library = pya.Layout()
for path in cells.split():
    library.read(path)
replaced = 0
missing = []
for cell in list(layout.each_cell()):
    if cell.name not in masters:
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
if missing:
    raise SystemExit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

layout.top_cell().name = top
layout.write(gds)
print(f"gds: {replaced} cells from {len(cells.split())} files, written to {gds}")
