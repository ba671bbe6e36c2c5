import re
import sys

import pya

# KLayout passes the settings as globals (-rd NAME=VALUE).
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

# ROUTED LAYOUT
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Every cell that the DEF took from a LEF macro is emptied and filled from
# the kit's GDS. Vias made from the DEF stay as they are.
masters = set()
for path in lefs.split():
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
emptied = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in masters:
        cell.clear()
        emptied.append(cell.name)
for path in cells.split():
    layout.read(path)

missing = [name for name in emptied
           if layout.cell(name).is_empty() and not re.fullmatch(allowed_empty, name)]
if missing:
    print("cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.delete()
layout.write(gds_file)
print(f"GDS {gds_file}: {layout.cells()} cells, top {top.name}")
