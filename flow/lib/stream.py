# ----------------------------------------------------------------------
# stream.py             DEF to GDS merge with pin drawing shapes
# ----------------------------------------------------------------------

import os
import sys

import pya

# Metal layers of sky130 whose pin shapes (datatype 16) are copied to
# drawing (20), so that wires of the level above connect to them
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, DRAWING = 16, 20

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The reader takes relative LEF paths from the DEF's folder and puts a
# dummy in place of a macro it can't find, which mirrored and rotated
# instances then miss by their size, so every path is made absolute.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split(",")]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)

# Cell views come from the GDS libraries, not from the LEF
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for library in gds.split(","):
    layout.read(library)

for name, number in METALS.items():
    source = layout.find_layer(number, PIN)
    if source is not None:
        design.shapes(layout.layer(number, DRAWING)).insert(design.shapes(source))

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(design)

empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != top]
orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
if empty or orphans:
    print(f"stream: cells without layout {empty[:10]}, orphan cells {orphans[:10]}")
    sys.exit(1)

result.write(out)
print(f"stream: wrote {out}")
