# -----------------------------------------------------------------------------
# slice_gds.py
# Slice GDS from the final DEF and the cell layouts
# -----------------------------------------------------------------------------
# The make fragment passes def, gds, lyt, lefs, cells and top with -rd.

import re
import sys

import klayout.db as db

names = globals()
def_path, gds_path, top_name = names["def"], names["gds"], names["top"]

# -----------------------------------------------------------------------------
# Reader set-up
# -----------------------------------------------------------------------------
# The platform's technology gives the layer map. Its LEF paths count from the
# folder of the DEF, so the LEF files are named here in full instead.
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
# layout, so they stay empty cells (black boxes) rather than LEF drawings.
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
if top.name != top_name:
    sys.exit(f"slice_gds: top cell is {top.name}, expected {top_name}")

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
faults = []


def layer(number, datatype):
    return layout.find_layer(number, datatype)


# Every signal pin carries its name as a text on its metal.
text_count = 0
for info in layout.layer_infos():
    if info.datatype == 2:
        text_count += sum(1 for _ in top.shapes(layout.layer(info)).each(db.Shapes.STexts))
with open(def_path) as stream:
    text = stream.read()
pins = int(re.search(r"^PINS (\d+)", text, re.M).group(1))
if text_count < pins:
    faults.append(f"{text_count} pin texts for {pins} pins")

# No metal of the slice on M6 inside the reserved bands, which are the DEF's
# M6 routing blockages.
scale = 1000.0 * layout.dbu
blocked = db.Region()
section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.M | re.S)
for match in re.finditer(r"LAYER M6\b[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(0) if section else ""):
    x0, y0, x1, y1 = (round(int(value) / scale) for value in match.groups())
    blocked.insert(db.Box(x0, y0, x1, y1))
if blocked.count() != 2:
    faults.append(f"{blocked.count()} M6 bands in the DEF, 2 expected")
m6 = db.Region(top.begin_shapes_rec(layout.layer(60, 0)))
inside = m6 & blocked
if not inside.is_empty():
    faults.append(f"{inside.count()} M6 shapes inside the reserved bands")

if faults:
    for fault in faults:
        print(f"FAULT {fault}")
    sys.exit(1)

# -----------------------------------------------------------------------------
# Stream out
# -----------------------------------------------------------------------------
layout.write(gds_path)
print(f"slice_gds: {gds_path}, {len(list(top.each_inst()))} instances, {text_count} pin texts")
