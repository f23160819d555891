#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_well_taps.py
# Every n-well of a merged GDS holds the active of a tap cell
# -----------------------------------------------------------------------------
# The GDS is read flat through every level of instances, hardened blocks
# included, with their placements and orientations. N-wells (layer 1/0) are
# merged, and a well passes when the active (layer 11/0) of a tap cell lies
# inside it. The check stands in for sign-off's well item on the top, whose
# count falls only on the two slice copies of the east column.
#
# --break CELL drops every instance of CELL's tap cells from the copy in
# memory, so that the wells of that cell must fail.
import argparse
import collections
import sys

import klayout.db as db

WELL = (1, 0)
ACTIVE = (11, 0)
TAP_PREFIX = "TAPCELL"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--break", dest="broken", metavar="CELL",
                        help="drop the tap cells inside CELL before the check")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        print(f"well_taps: FAIL no top cell {args.top or ''} in {args.gds}")
        return 1

    well_layer = layout.find_layer(*WELL)
    active_layer = layout.find_layer(*ACTIVE)
    if well_layer is None or active_layer is None:
        print(f"well_taps: FAIL {args.gds} has no layer {WELL} or {ACTIVE}")
        return 1
    taps = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(TAP_PREFIX)}
    if not taps:
        print(f"well_taps: FAIL {args.gds} has no {TAP_PREFIX}* cell")
        return 1

    if args.broken:
        holder = layout.cell(args.broken)
        if holder is None:
            print(f"well_taps: FAIL no cell {args.broken} to break")
            return 1
        doomed = [inst for inst in holder.each_inst() if inst.cell_index in taps]
        for inst in doomed:
            inst.delete()
        print(f"broken copy: {len(doomed)} tap cells dropped from {args.broken}")

    wells = db.Region(top.begin_shapes_rec(well_layer)).merged()
    contacts = db.Region()
    shapes = top.begin_shapes_rec(active_layer)
    while not shapes.at_end():
        if shapes.cell_index() in taps:
            contacts.insert(shapes.shape().polygon.transformed(shapes.trans()))
        shapes.next()
    inside = contacts & wells
    bare = wells.not_interacting(inside)

    dbu = layout.dbu
    print(f"design {top.name} from {args.gds}")
    print(f"n-wells {wells.count()}, tap contacts {contacts.count()}, "
          f"inside n-wells {inside.count()}")
    if bare.count():
        spans = collections.Counter()
        for polygon in bare.each():
            box = polygon.bbox().to_dtype(dbu)
            spans[(round(box.left, 3), round(box.right, 3))] += 1
        for (left, right), count in spans.most_common(10):
            print(f"  {count} n-wells from x = {left} to {right} um without a tap")
        print(f"well_taps: FAIL {bare.count()} of {wells.count()} n-wells hold no tap")
        return 1
    print(f"well_taps: PASS every one of {wells.count()} n-wells holds a tap")
    return 0


if __name__ == "__main__":
    sys.exit(main())
