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
# are named in full here. Vias would be lost otherwise.
technology = pya.Technology()
technology.load(globals()["lyt"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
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
# The DEF reader places a mirrored block at its DEF point without the
# block's width, since the abstract takes its size from the block's GDS,
# which is read later. Every block instance is therefore set so that its
# outline is the DEF footprint of one component, and the merge stops if
# one matches none.
with open(def_file) as stream:
    def_text = stream.read()
scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text).group(1))
block_names = set()
for gds in block_files:
    names = pya.Layout()
    names.read(gds)
    block_names.add(names.top_cell().name)
components = {}
for name, master, x, y, orient in re.findall(
        r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", def_text):
    if master in block_names:
        components.setdefault(master, []).append((name, int(x) / scale, int(y) / scale, orient))
for master, entries in components.items():
    instances = [inst for inst in top.each_inst() if inst.cell.name == master]
    if len(instances) != len(entries):
        print("%d placements of %s in the DEF, %d in the layout" % (len(entries), master, len(instances)))
        sys.exit(1)
    size = layout.cell(master).dbbox()
    left = {}
    for inst in instances:
        box = inst.dbbox()
        mirrored = inst.dcplx_trans.is_mirror()
        match = None
        for name, x, y, orient in entries:
            if orient not in ("FN", "FS") if mirrored else orient not in ("N", "S"):
                continue
            if abs(box.left - x) < 1e-3 and abs(box.bottom - y) < 1e-3:
                match = (name, 0.0)
            elif mirrored and abs(inst.dcplx_trans.disp.x - x) < 1e-3 and abs(box.bottom - y) < 1e-3:
                match = (name, x - box.left)
            if match:
                break
        if match is None or match[0] in left:
            print("block %s at %s matches no DEF component" % (master, box))
            sys.exit(1)
        left[match[0]] = True
        if match[1] != 0.0:
            inst.transform(pya.DTrans(pya.DVector(match[1], 0.0)))
            print("%s moved by %.3f um to its DEF footprint" % (match[0], match[1]))

# No time stamps, so that a rebuild gives the same file and the levels'
# sign-off runs still match it.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print("wrote %s: %d cells under %s" % (out_file, len(placed), top.name))
