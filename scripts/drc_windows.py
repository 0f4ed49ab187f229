"""Counts the distinct die windows that one or more sign-off DRC runs checked.

Usage: $PYTHON_EXE scripts/drc_windows.py DRC_FOLDER [DRC_FOLDER ...]

Each folder is a sign-off run's drc folder, holding one windowN.gds clip for each window that the deck ran on, all
from one GDS. A clip is named by its signature: the extent of its shapes on each layer, in database units. The same
window of the same GDS gives the same signature in every draw, and two windows give the same one only if every
layer's shapes span the same box in both, which clips of different places of a routed die do not. Prints each
folder's count and the number of distinct windows over all folders. Exits 1 if a folder holds no clip or a clip holds
no shape, since the count would then be wrong.
"""
import glob
import os
import sys

import klayout.db as db


def signature(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    extents = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        extent = db.Region(top.begin_shapes_rec(index)).bbox()
        if not extent.empty():
            extents.append((info.layer, info.datatype, extent.left, extent.bottom, extent.right, extent.top))
    if len(extents) < 2:
        raise SystemExit(f"FAIL {path}: the clip holds no shape beyond one layer, so its window is unknown")
    return tuple(sorted(extents))


def main(folders):
    if not folders:
        raise SystemExit("FAIL no drc folder given")
    seen = set()
    for folder in folders:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            raise SystemExit(f"FAIL {folder}: no window clip")
        keys = {signature(path) for path in files}
        new = len(keys - seen)
        seen |= keys
        print(f"{folder}: {len(files)} windows, {len(keys)} distinct, {new} not in the folders before it")
    print(f"distinct windows over {len(folders)} folders: {len(seen)}")


if __name__ == "__main__":
    main(sys.argv[1:])
