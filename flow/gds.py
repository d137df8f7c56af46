"""Streams the final DEF to GDS with the kit's cell layouts and any hardened blocks.

Usage: klayout -b -r flow/gds.py -rd def_file=DEF -rd top=NAME -rd out=GDS -rd lefs="..." -rd gds="..."
The kit's fake memories have no layout and stay empty cells.
"""

import os
import re
import sys

import pya

tech = pya.Technology()
tech.load(f"{os.environ['FLOW_HOME']}/platforms/asap7/KLayout/asap7.lyt")
options = tech.load_layout_options
# LEF paths would count from the DEF's folder.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Every cell but the top and the vias gets its layout from the GDS files.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

stream_options = pya.LoadLayoutOptions()
stream_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds.split():
    layout.read(path, stream_options)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(layout.cell(top))

empty = [cell.name for cell in output.each_cell()
         if cell.is_empty() and cell.name != top and not re.match(r"fake|VIA_", cell.name)]
if empty:
    print(f"cells without layout: {' '.join(sorted(empty))}")
    sys.exit(1)
output.write(out)
print(f"wrote {out} with {output.cells()} cells")
