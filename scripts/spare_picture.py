#!/usr/bin/env python3
# ----------------------------------------------------------------
# spare_picture.py : spare groups over the placed cells
# ----------------------------------------------------------------
"""Draws the die with its macros, the functional cells in grey and the
spare groups in red, the groups with a spare clock gate in yellow. With
--used, the spares that a fix put to use are drawn in cyan over them."""

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_picture import macro_sizes, read_components, write_png  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--used", help="list of spares that a fix uses, one name first on each line")
    parser.add_argument("picture")
    args = parser.parse_args()

    die, cells = read_components(args.layout)
    sizes = macro_sizes(args.lef)
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = np.zeros((height, args.width, 3), dtype=np.uint8)

    def box(x, y, w, h, colour):
        left, right = int((x - die[0]) * scale), int((x + w - die[0]) * scale) + 1
        top, bottom = height - int((y + h - die[1]) * scale) - 1, height - int((y - die[1]) * scale)
        image[max(top, 0):bottom, max(left, 0):right] = colour

    physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
    groups = {}
    for name, (master, x, y) in cells.items():
        if physical.match(master):
            continue
        match = re.match(r"spare_(g\d\d_\d\d|[we]\d\d|b\d[aw]\d?)_(\w+)$", name)
        if match:
            group = groups.setdefault(match.group(1), [x, y, x, y, False])
            group[0], group[1] = min(group[0], x), min(group[1], y)
            group[2], group[3] = max(group[2], x), max(group[3], y)
            group[4] = group[4] or master.startswith("ICG")
            continue
        width, height_um = sizes.get(master, (0.2, 0.27))
        box(x, y, width, height_um, (90, 90, 90) if width < 5 else (60, 110, 60))
    if not groups:
        print(f"spare_picture: FAIL, no spare cells in {args.layout}")
        return 1
    for x0, y0, x1, y1, clock_gate in groups.values():
        box(x0 - 0.8, y0 - 0.8, x1 - x0 + 1.6, y1 - y0 + 1.6, (255, 220, 40) if clock_gate else (255, 60, 60))
    used = []
    if args.used:
        used = [line.split()[0] for line in open(args.used) if line.strip() and not line.startswith("#")]
        missing = [name for name in used if name not in cells]
        if missing or not used:
            print(f"spare_picture: FAIL, {args.used} names {len(used)} spares, {len(missing)} not in the layout")
            return 1
        for name in used:
            master, x, y = cells[name]
            box(x - 1.2, y - 1.2, 2.4, 2.4, (40, 230, 255))
    write_png(args.picture, image)
    print(f"spare_picture: {len(groups)} groups, {sum(g[4] for g in groups.values())} with a clock gate, "
          f"{len(used)} used spares, {args.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
