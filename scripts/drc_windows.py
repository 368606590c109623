#!/usr/bin/env python3
# ----------------------------------------------------------------
# drc_windows.py : windows that the sign-off deck read
# ----------------------------------------------------------------
"""Lists the windows of one or more sign-off deck runs, counts those read
in all, and names the windows that hold cells an ECO added. A window is
known by the extent of its clipped device layer, rounded to 0.1 um."""

import argparse
import glob
import re
import sys

import klayout.db as db

DEVICE_LAYER = (2, 0)


def window_box(path):
    layout = db.Layout()
    layout.read(path)
    index = layout.find_layer(*DEVICE_LAYER)
    if index is None:
        sys.exit(f"drc_windows: FAIL, no layer {DEVICE_LAYER} in {path}")
    box = layout.top_cell().dbbox_per_layer(index)
    return tuple(round(value, 1) for value in (box.left, box.bottom, box.right, box.top))


def placed_cells(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        cells[name] = (master, int(x) / units, int(y) / units)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    start, final = placed_cells(args.start), placed_cells(args.final)
    added = [cell for name, cell in final.items()
             if name not in start and not re.match(r"^(FILLER|DECAP|TAPCELL)", cell[0])]
    windows = {}
    for run in args.runs:
        paths = sorted(glob.glob(f"{run}/window*.gds"))
        if not paths:
            sys.exit(f"drc_windows: FAIL, no window in {run}")
        boxes = {window_box(path) for path in paths}
        print(f"drc_windows: {run}: {len(paths)} windows")
        for box in boxes:
            windows.setdefault(box, []).append(run)
    print(f"drc_windows: {len(windows)} windows read in all by {len(args.runs)} runs")
    holding = 0
    for box, runs in sorted(windows.items()):
        inside = sum(1 for _, x, y in added if box[0] <= x <= box[2] and box[1] <= y <= box[3])
        if inside:
            holding += 1
            print(f"drc_windows: window {box[0]} {box[1]} {box[2]} {box[3]} um holds {inside} added cells "
                  f"(read by {len(runs)} run{'s' if len(runs) > 1 else ''})")
    print(f"drc_windows: {holding} of the windows read hold some of the {len(added)} added cells")


if __name__ == "__main__":
    main()
