import os
import re
import sys

import pya

# INPUTS
# Given as -rd name=value: def, out, lyt, lefs, cells (standard cell GDS
# files), blocks (hardened block GDS files) and empty (a pattern of cells
# that have no layout, such as the SRAM's).
def_file = globals()["def"]
out_file = globals()["out"]
lef_files = globals()["lefs"].split()
cell_files = globals()["cells"].split()
block_files = globals()["blocks"].split()
empty_pattern = re.compile(globals()["empty"])

# The technology's LEF paths count from the DEF's folder, so the LEF files
# are named in full here, by absolute path. Vias and blocks would be lost
# otherwise.
technology = pya.Technology()
technology.load(globals()["lyt"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
placed = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()]

# STANDARD CELLS
# The placed cells hold only their LEF view. Each is cleared and takes the
# drawn layout of the cell of the same name. Via cells keep their shapes.
library_cells = set()
for gds in cell_files:
    library = pya.Layout()
    library.read(gds)
    library_cells.update(cell.name for cell in library.each_cell())
for cell in placed:
    if cell.name in library_cells:
        cell.clear()
for gds in cell_files:
    layout.read(gds)

# HARDENED BLOCKS
# A block's GDS holds the same standard cells and via cells of its own,
# whose names can clash with the top's. Its standard cells are emptied, so
# that they join the top's copies, and its other cells take the block's
# name as a prefix. The block's top cell then replaces its abstract.
for gds in block_files:
    block = pya.Layout()
    block.read(gds)
    block_top = block.top_cell()
    for cell in list(block.each_cell()):
        if cell.cell_index() == block_top.cell_index():
            continue
        if cell.name in library_cells:
            cell.clear()
        else:
            cell.name = block_top.name + "_" + cell.name
    abstract = layout.cell(block_top.name)
    if abstract is None:
        print("block %s is not placed in %s" % (block_top.name, top.name))
        sys.exit(1)
    abstract.clear()
    scratch = out_file + "." + block_top.name + ".gds"
    block.write(scratch)
    layout.read(scratch)
    os.remove(scratch)

# CELLS WITHOUT A LAYOUT
# The SRAM has no drawn layout, and its abstract's pins and obstructions
# must not enter the GDS as metal, so it stays an empty cell. Any other
# cell without a layout stops the merge.
for cell in placed:
    if empty_pattern.match(cell.name):
        cell.clear()
missing = [cell.name for cell in placed
           if cell.is_empty() and cell.child_instances() == 0 and not empty_pattern.match(cell.name)]
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# BLOCK PLACEMENT
# A block whose LEF the reader misses becomes an empty macro, and a
# mirrored copy of it then lands at its DEF point without its width. Every
# block instance must have the DEF footprint of one component, or the
# merge stops.
with open(def_file) as stream:
    def_text = stream.read()
scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text).group(1))
block_names = set()
for gds in block_files:
    names = pya.Layout()
    names.read(gds)
    block_names.add(names.top_cell().name)
footprints = []
for name, master, x, y in re.findall(
        r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text):
    if master in block_names:
        size = layout.cell(master).dbbox()
        footprints.append((master, int(x) / scale, int(y) / scale, size.width(), size.height()))
placed_blocks = [inst for inst in top.each_inst() if inst.cell.name in block_names]
if len(placed_blocks) != len(footprints):
    print("%d blocks in the DEF, %d in the layout" % (len(footprints), len(placed_blocks)))
    sys.exit(1)
for inst in placed_blocks:
    box = inst.dbbox()
    if not any(master == inst.cell.name and abs(box.left - x) < 1e-3 and abs(box.bottom - y) < 1e-3
               and abs(box.width() - width) < 1e-3 and abs(box.height() - height) < 1e-3
               for master, x, y, width, height in footprints):
        print("block %s at %s has no DEF footprint" % (inst.cell.name, box))
        sys.exit(1)

# No time stamps, so that a rebuild gives the same file and the levels'
# sign-off runs still match it.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print("wrote %s: %d cells under %s" % (out_file, len(placed), top.name))
