import re
import sys

import pya

# Streams a routed DEF to GDS and puts each cell's own layout in place of the
# outline that the LEF gives.
# Run as: klayout -zz -r flow/stream_gds.py -rd def_file=... -rd top=...
#   -rd tech=... -rd lef_files="..." -rd gds_files="..." -rd out_file=...
#   -rd allow_empty=REGEX (cells of a macro's own GDS that are empty by design)
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.map_file = layer_map
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Every cell below the top is emptied, so that the GDS read next fills it;
# vias and fill stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# Only the top's tree is written. A cell left empty has no layout: that fails,
# unless the macro's own GDS has it empty.
allowed = re.compile(allow_empty) if allow_empty else None
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)
result.write(out_file)
print(f"{out_file}: {sum(1 for _ in result.each_cell())} cells")
