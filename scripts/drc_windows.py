#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drc_windows.py
# Distinct DRC windows over several sign-off draws
# -----------------------------------------------------------------------------
# Sign-off runs its DRC deck on a sample of windows of the die, and --seed
# draws another sample. Each window is written as its own GDS, which names
# no position, so two windows are told apart by their drawn content: the
# merged shapes of every layer. A draw with no window file is an error.
import argparse
import glob
import hashlib
import os
import sys

import klayout.db as db


def digest(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    content = hashlib.sha256()
    for index in sorted(layout.layer_indexes(), key=lambda i: str(layout.get_info(i))):
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        content.update(str(layout.get_info(index)).encode())
        content.update("\n".join(sorted(str(polygon) for polygon in region.each())).encode())
    return content.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
    parser.add_argument("--of", type=int, help="windows of the whole die, for the share")
    args = parser.parse_args()

    union = set()
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            print(f"drc_windows: no window files in {run}/drc")
            return 1
        windows = {digest(path) for path in files}
        union |= windows
        print(f"{run}: {len(files)} windows, {len(windows)} distinct")
    share = f" of {args.of} ({100.0 * len(union) / args.of:.0f}%)" if args.of else ""
    print(f"drc_windows: {len(union)} distinct windows{share} over {len(args.runs)} draws")
    return 0


if __name__ == "__main__":
    sys.exit(main())
