#!/usr/bin/env python3
"""Die windows that sign-off's sampled DRC runs checked.

The drc folder of a sign-off run holds one clipped GDS for each window that the
deck ran on, named by its order in the run. The window is found from the clip:
the wires are cut 0.6 um outside the window, so the commonest edges of the
layers that stay within a window give its place on the grid that splits the
die into 10 um windows. Beside a macro, which the GDS leaves empty, only the
edge away from it is the cut, and the edge that fits the grid best is taken. Prints the windows of each
run, their union, and a map of the die with the runs that checked each window.
"""

import argparse
import collections
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

CLIP_LIMIT_UM = 13.0
CLIP_HALO_UM = 0.6
# M1 to M9 and their vias in the kit's layer map; cells are kept whole, wires are cut
WIRE_LAYERS = (19, 90)


def die_size(def_path):
    with open(def_path) as handle:
        text = handle.read(200000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x0, y0, x1, y1 = (int(value) / units for value in box.groups())
    return x1 - x0, y1 - y0


def grid_index(low_edges, high_edges, tile):
    """Tile whose bounds, widened by the clip's halo, best match the clipped edges."""
    low = collections.Counter(round(edge, 2) for edge in low_edges).most_common(1)[0][0]
    high = collections.Counter(round(edge, 2) for edge in high_edges).most_common(1)[0][0]
    from_low = (low + CLIP_HALO_UM) / tile
    from_high = (high - CLIP_HALO_UM) / tile - 1
    return round(min((from_low, from_high), key=lambda value: abs(value - round(value))))


def window_of(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if not WIRE_LAYERS[0] <= info.layer <= WIRE_LAYERS[1]:
            continue
        box = top.dbbox_per_layer(layer)
        if not box.empty() and box.width() <= CLIP_LIMIT_UM and box.height() <= CLIP_LIMIT_UM:
            boxes.append(box)
    if not boxes:
        raise ValueError(f"{path}: no wire layer is clipped to a window")
    column = grid_index([b.left for b in boxes], [b.right for b in boxes], width / columns)
    row = grid_index([b.bottom for b in boxes], [b.top for b in boxes], height / rows)
    if not (0 <= column < columns and 0 <= row < rows):
        raise ValueError(f"{path}: clip ({column}, {row}) lies outside the die")
    return column, row


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout, for the die size")
    parser.add_argument("--window-um", type=float, default=10.0)
    parser.add_argument("--json", help="file for the windows of each run")
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of a sign-off run (its drc folder is read)")
    args = parser.parse_args()

    width, height = die_size(args.def_path)
    columns, rows = math.ceil(width / args.window_um), math.ceil(height / args.window_um)
    covered = {}
    result = {"die_um": [width, height], "grid": [columns, rows], "runs": {}}
    for run in args.runs:
        name, folder = run.split("=", 1)
        report = json.load(open(os.path.join(folder, "report.json")))
        check = report["checks"].get("drc")
        if check is None or check["status"] not in ("pass", "fail"):
            sys.exit(f"{name}: {folder} has no finished drc check")
        paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
        note = [n for n in check.get("notes", []) if "windows" in n]
        counted = re.search(r"ran on (\d+) of the die's (\d+) windows", " ".join(note))
        if not paths or not counted or int(counted.group(1)) != len(paths) or int(counted.group(2)) != columns * rows:
            sys.exit(f"{name}: {len(paths)} window files do not match the note {note}")
        windows = sorted({window_of(path, width, height, columns, rows) for path in paths})
        if len(windows) != len(paths):
            sys.exit(f"{name}: {len(paths)} window files map to {len(windows)} windows")
        for window in windows:
            covered.setdefault(window, []).append(name)
        result["runs"][name] = {
            "folder": folder,
            "status": check["status"],
            "violations": check["figures"]["drc_violations"]["value"],
            "windows": windows,
        }
        print(f"{name}: drc {check['status']}, {check['figures']['drc_violations']['value']} violations, "
              f"{len(windows)} windows, {len(covered)} of {columns * rows} covered so far")

    print(f"\nwindows checked at least once: {len(covered)} of {columns * rows}")
    print(f"map, row {rows - 1} at the top, column 0 at the left; each digit counts the runs that checked the window:")
    for row in reversed(range(rows)):
        line = "".join(str(min(len(covered.get((column, row), [])), 9)) if (column, row) in covered else "."
                       for column in range(columns))
        print(f"  {row:2d} {line}")
    result["covered"] = len(covered)
    result["missing"] = [[c, r] for r in range(rows) for c in range(columns) if (c, r) not in covered]
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)


if __name__ == "__main__":
    main()
