import sys

import pya

# INPUTS
# Given on the command line as -rd name=value: def, out, lyt, lefs and gds
# (the last two as lists separated by spaces).
def_file = globals()["def"]
out_file = globals()["out"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds"].split()

# The technology's LEF paths count from the DEF's folder, so the LEF files
# are named in full here. Vias would be lost otherwise.
technology = pya.Technology()
technology.load(globals()["lyt"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The standard cells that the DEF placed hold only their LEF view. Each is
# cleared and takes the drawn layout of the cell of the same name, and
# stays an instance under the top cell. Via cells keep their shapes.
library_cells = set()
for gds in gds_files:
    library = pya.Layout()
    library.read(gds)
    library_cells.update(cell.name for cell in library.each_cell())

placed = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()]
for cell in placed:
    if cell.name in library_cells:
        cell.clear()
for gds in gds_files:
    layout.read(gds)

missing = [cell.name for cell in placed if cell.is_empty() and cell.child_instances() == 0]
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

# Cells of the libraries that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# No time stamps, so that a rebuild gives the same file and the levels'
# sign-off runs still match it.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print("wrote %s: %d cells under %s" % (out_file, len(placed), top.name))
