# -----------------------------------------------------------------------------
# check_gds.py
# Top cell and block cells of a hand-off GDS
# -----------------------------------------------------------------------------
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("--block", action="append", default=[],
                    help="cell that the top must place, with a layout of its own")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)

faults = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    faults.append(f"top cells are {tops}, expected only {arguments.top}")
top = layout.cell(arguments.top)

# Blocks
# A merged block keeps its own shapes, so its cell must hold more than the
# empty box of an unresolved reference.
placed = {}
for block in arguments.block:
    cell = layout.cell(block)
    if cell is None:
        faults.append(f"no cell {block}")
        continue
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    if shapes == 0 and cell.child_cells() == 0:
        faults.append(f"cell {block} is empty")
    placed[block] = 0
    if top is not None:
        for instance in top.each_inst():
            if instance.cell_index == cell.cell_index():
                placed[block] += instance.size()
    if placed[block] == 0:
        faults.append(f"{arguments.top} places no {block}")

for fault in faults:
    print(f"FAULT gds {arguments.gds}: {fault}")
if faults:
    sys.exit(1)

if top is not None:
    box = top.dbbox()
    summary = ", ".join(f"{count} x {name}" for name, count in placed.items())
    print(f"gds {arguments.top}: {box.width():.3f} x {box.height():.3f} um"
          + (f", {summary}" if summary else ""))
