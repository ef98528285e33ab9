import argparse
import re
import sys

import klayout.db as db

# The GDS is read as a layout tool reads it: one top cell of the abstract's size, which places exactly the cells
# of the netlist, each drawn.
parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", required=True, help="the level's abstract, which gives its size")
parser.add_argument("--netlist", required=True, help="the level's netlist without supplies")
parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no shapes")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


# SIZE
with open(args.lef) as lef:
    size = re.search(rf"MACRO {re.escape(args.top)}\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef.read(), re.S)
if size is None:
    sys.exit(f"gds_readback: no size of {args.top} in {args.lef}")
width, height = float(size[1]), float(size[2])

# NETLIST
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
expected = {}
with open(args.netlist) as netlist:
    for line in netlist:
        match = INSTANCE.match(line)
        if match and match[1] not in KEYWORDS:
            expected[match[1]] = expected.get(match[1], 0) + 1
if not expected:
    sys.exit(f"gds_readback: no instances in {args.netlist}")

# LAYOUT
layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    fail(f"top cells are {tops}, not {args.top}")
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_readback: FAIL, no cell {args.top}")

box = top.dbbox()
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001 \
        or abs(box.top - height) > 0.001:
    fail(f"{args.top} spans {box}, the abstract {width} x {height} um")

placed = {}
for instance in top.each_inst():
    placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.cell_inst.size()
for name, count in sorted(expected.items()):
    if placed.get(name, 0) != count:
        fail(f"{name}: {placed.get(name, 0)} placed in the GDS, {count} in the netlist")

allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name))]
if empty:
    fail(f"{len(empty)} cells have no shapes: {empty[:10]}")

print(f"gds: {args.top}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, "
      f"{sum(expected.values())} netlist instances of {len(expected)} cells placed")
print(f"gds read-back: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
