# -----------------------------------------------------------------------------
# gds.py
# Top GDS from the final DEF, cells and slice
# -----------------------------------------------------------------------------
# The make fragment passes def, gds, lyt, lefs, cells, blocks, block_gds and top
# with -rd.

import re
import sys

import klayout.db as db

names = globals()
def_path, gds_path, top_name = names["def"], names["gds"], names["top"]
block_names = names["blocks"].split()

# =============================================================================
# Reader set-up
# =============================================================================
# The LEF paths of the platform's technology count from the folder of the
# DEF, so the LEF files are named here in full.
technology = db.Technology()
technology.load(names["lyt"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = names["lefs"].split()
config.read_lef_with_def = False
config.macro_layout_files = names["cells"].split()
config.produce_labels = True
config.produce_pins = True

# Standard cells come from the kit's layouts as instances. The SRAMs have no
# layout, so they stay empty cells (black boxes), and so do the hardened
# blocks until their own GDS is read.
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
if top.name != top_name:
    sys.exit(f"gds: top cell is {top.name}, expected {top_name}")

# The block GDS fills the empty block cells. Its copies of the kit's cells are
# skipped, so that the block's instances use the cells that the top already
# holds rather than renamed twins.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in names["block_gds"].split():
    layout.read(path, block_options)

# =============================================================================
# Checks
# =============================================================================
faults = []

# Each hardened block is a cell with its own layout, placed by instance.
for name in block_names:
    cell = layout.cell(name)
    if cell is None or cell.is_empty():
        faults.append(f"block {name} has no layout")
        continue
    placed = sum(1 for inst in top.each_inst() if inst.cell.name == name)
    if placed == 0:
        faults.append(f"block {name} is not placed")

# Every signal pin carries its name as a text on its metal.
text_count = 0
for info in layout.layer_infos():
    if info.datatype == 2:
        text_count += sum(1 for _ in top.shapes(layout.layer(info)).each(db.Shapes.STexts))
with open(def_path) as stream:
    pins = int(re.search(r"^PINS (\d+)", stream.read(), re.M).group(1))
if text_count < pins:
    faults.append(f"{text_count} pin texts for {pins} pins")

if faults:
    for fault in faults:
        print(f"FAULT {fault}")
    sys.exit(1)

# =============================================================================
# Stream out
# =============================================================================
layout.write(gds_path)
print(f"gds: {gds_path}, {len(list(top.each_inst()))} instances, {text_count} pin texts")
