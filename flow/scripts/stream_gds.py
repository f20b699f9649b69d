import argparse
import fnmatch
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--black-box", nargs="*", default=[])
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# LAYOUT FROM THE DEF
# The technology's reader options map the DEF's layers onto the kit's GDS
# numbers. LEF paths are given whole, because the technology's own count
# from another folder and lose the vias without an error. Cells are left as
# empty references, to be filled from the GDS below.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    raise SystemExit(f"the DEF holds no cell {arguments.top}")

# CELL LAYOUTS
# Every placed cell takes its layout from the kit's GDS. A memory without a
# layout stays an empty black box of its LEF size.
placed = {layout.cell(index).name for index in top.each_child_cell()}
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in arguments.gds:
    library = db.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        raise SystemExit(f"{path} has a unit of {library.dbu} um, the layout {layout.dbu} um")
    layout.read(path, merge)

drawn = {cell.name for cell in layout.each_cell() if not cell.is_empty()}
missing = []
for name in sorted(placed):
    cell = layout.cell(name)
    if any(fnmatch.fnmatch(name, pattern) for pattern in arguments.black_box):
        cell.clear()
    elif cell.bbox().empty():
        missing.append(name)
if missing:
    raise SystemExit(f"cells without a layout: {', '.join(missing)}")

# WRITE
# Only the top and what it places go out, not the rest of the kit's cells.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(arguments.out, save)
print(f"gds: {arguments.out} with {len(placed)} cell masters, black boxes {' '.join(arguments.black_box) or 'none'}")
