"""Stream the final DEF to GDS with KLayout, merging the kit's cell layouts."""
import os
import re
import sys

import klayout.db as db

tech_file, def_file, out_file, top = sys.argv[1:5]
lef_files = sys.argv[5].split()
gds_files = sys.argv[6].split()
allow_empty = re.compile(sys.argv[7])

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
# The .lyt lists its LEFs relative to the DEF's folder, and a DEF read from
# elsewhere then loses its vias with only a warning. Absolute paths avoid it.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"ERROR: no cell {top} in {def_file}")

# Cell views from LEF are dropped, so that the GDS cells take their place.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allow_empty.fullmatch(cell.name):
            print(f"empty cell {cell.name}: no layout in the kit, left as a black box")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
save = db.SaveLayoutOptions()
save.format = "GDS2"
merged.write(out_file, save)
print(f"{out_file}: {sum(1 for _ in merged.each_cell())} cells")
