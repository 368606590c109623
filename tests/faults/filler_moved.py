#!/usr/bin/env python3
# ----------------------------------------------------------------
# filler_moved.py : GDS with one filler cell moved by one site
# ----------------------------------------------------------------
# Test damage for the mask comparison. A filler holds well, fin, gate and
# select shapes besides its M1 rails, so the move changes masks that a
# metal-only fix must keep. The GDS is rewritten in place, so give it the
# copy's path and never the real build's. Needs the klayout module.
import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", default="FILLER_ASAP7_75t_*", help="fill cell masters to pick from")
    parser.add_argument("--shift", type=float, default=0.054, help="move in x, um (one placement site)")
    parser.add_argument("layout", help="GDS, changed in place")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.layout)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"filler_moved: {arguments.layout} has {len(tops)} top cells")
        return 1
    top = tops[0]

    # Lowest, then leftmost, single filler in the top cell
    fillers = [instance for instance in top.each_inst()
               if fnmatch.fnmatchcase(instance.cell.name, arguments.cell) and instance.size() == 1]
    if not fillers:
        print(f"filler_moved: no {arguments.cell} instance in the top cell of {arguments.layout}")
        return 1
    filler = min(fillers, key=lambda instance: (instance.dcplx_trans.disp.y, instance.dcplx_trans.disp.x))
    before = filler.dcplx_trans.disp
    layers = sorted(str(layout.get_info(li)) for li in layout.layer_indexes() if not filler.cell.shapes(li).is_empty())
    filler.transform(db.DTrans(arguments.shift, 0.0))
    after = filler.dcplx_trans.disp

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    partial = arguments.layout + ".partial"
    layout.write(partial, options)
    os.replace(partial, arguments.layout)
    print(f"filler_moved: {filler.cell.name} at ({before.x:.3f}, {before.y:.3f}) um moved to "
          f"({after.x:.3f}, {after.y:.3f}) um; it holds layers {' '.join(layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
