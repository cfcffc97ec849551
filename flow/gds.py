import re
import sys

import klayout.db as db

# INPUTS

# Set on the KLayout command line with -rd.
design = globals().get("design", "axbridge_tlb")
lef_list = lef_files.split()
cell_list = cell_gds.split()
empty_allowed = re.compile(globals().get("allow_empty", "fakeram.*"))

# DEF

# LEF files are given with their full paths, because the technology file
# names them relative to a folder that the DEF need not be in, and vias would
# then be lost with a warning only.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# CELL LAYOUTS

# The cells that the DEF brought in hold only their LEF view. They are emptied
# and filled again from the kit's GDS, while the vias and the top stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_list:
    layout.read(path)

# MERGED LAYOUT

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

errors = 0
empty = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if empty_allowed.match(cell.name):
        empty.append(cell.name)
    else:
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
for cell in merged.each_cell():
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(f"gds: {errors} faults, nothing written")

merged.write(gds_file)
print(f"gds: {gds_file} written, {merged.cells()} cells, {len(empty)} without layout ({', '.join(sorted(set(empty)))})")
