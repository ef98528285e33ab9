import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cell-gds", nargs="+", required=True, help="the kit's cell libraries")
parser.add_argument("--block-gds", nargs="+", required=True, help="hardened partitions, with their own cells")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# READ THE LAYOUT
# Every LEF is given by its full path, because the technology's LEF paths count from the DEF's folder and
# the vias would otherwise be lost with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    raise SystemExit(f"no cell {args.top} in {args.def_file}")
placed = {layout.cell(index).name for index in top.each_child_cell()}

# MERGE THE CELLS
# A partition's GDS holds its own copy of every cell it uses. Each read overwrites a cell of the same
# name, so a cell used at both levels is drawn once, not twice.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.cell_gds + args.block_gds:
    layout.read(path, merge)

empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    raise SystemExit(f"no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

# Cells of the libraries that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
if len(layout.top_cells()) != 1:
    raise SystemExit(f"{len(layout.top_cells())} top cells after the merge")

layout.write(args.out)
print(f"wrote {args.out}: {len(placed)} masters placed at the top, {layout.cells()} cells in all")
