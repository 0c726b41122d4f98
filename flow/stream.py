import os
import sys

import pya

# Globals from klayout -rd: design, tech_file, lefs, gds_files, in_def, out_file, empty_ok.

# LEF paths count from the DEF's folder, and a LEF that isn't found only
# warns. Its macros then become empty cells of no size, which puts every
# flipped instance of them a cell height off. The list is made absolute here.
lef_paths = [os.path.abspath(path) for path in lefs.split()]
missing = [path for path in lef_paths if not os.path.isfile(path)]
if missing:
    print(f"stream: no LEF {', '.join(missing)}")
    sys.exit(1)

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_paths

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design)

# CELLS FROM THE KIT'S GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not cell.name.startswith(tuple(empty_ok.split())):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

final.write(out_file)
print(f"stream: {out_file} written, {final.cells()} cells")
