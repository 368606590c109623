#!/usr/bin/env python3
# ----------------------------------------------------------------
# spare_far_cell.py : routed DEF with a cell far from every spare
# ----------------------------------------------------------------
# Test damage for the spare check. One inverter is moved to the point
# of the die farthest from every spare group, so no group is removed and
# no other check is touched. The layout is rewritten in place, so give it
# the copy's path and never the real build's.
import argparse
import collections
import math
import os
import re
import sys

REACH_UM = 11.0
GROUP = re.compile(r"spare_(g\d\d_\d\d|[we]\d\d|b[0-3][aw]\d?)_\w+$")
# Group boxes are taken from the cell origins and grown by the widest
# spare (the flip-flop), so the distance printed is a lower bound. The
# cell moved is an inverter, whose centre lies within 0.3 um of its origin.
SPARE_EXTENT_UM = (1.35, 0.27)
MOVED_CELL = re.compile(r"INVx")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="routed DEF, changed in place")
    arguments = parser.parse_args()

    lines = open(arguments.layout).readlines()
    units = die = cell = None
    origins = collections.defaultdict(list)
    section = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
        elif words[:1] == ["COMPONENTS"]:
            section = "COMPONENTS"
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif section and words[:1] == ["-"]:
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            group = GROUP.match(words[1])
            if group and place:
                origins[group.group(1)].append((int(place.group(2)) / units, int(place.group(3)) / units))
            elif cell is None and place and MOVED_CELL.match(words[2]) and not words[1].startswith("spare_"):
                cell = number, words[1], words[2], place
    if not units or not die or not origins or cell is None:
        print(f"spare_far_cell: {arguments.layout} has no units, die, spare group or inverter")
        return 1

    boxes = [(min(x for x, _y in points), min(y for _x, y in points),
              max(x for x, _y in points) + SPARE_EXTENT_UM[0], max(y for _x, y in points) + SPARE_EXTENT_UM[1])
             for points in origins.values()]

    # Farthest point on a one-micron grid
    best = (0.0, None)
    for x in range(math.ceil(die[0] / units), math.floor(die[2] / units)):
        for y in range(math.ceil(die[1] / units), math.floor(die[3] / units)):
            nearest = min(math.hypot(max(b[0] - x, 0, x - b[2]), max(b[1] - y, 0, y - b[3])) for b in boxes)
            if nearest > best[0]:
                best = (nearest, (x, y))
    distance, (x, y) = best
    if distance <= REACH_UM + 0.5:
        print(f"spare_far_cell: no point of the die is more than {REACH_UM + 0.5:g} um from a spare group")
        return 1

    number, name, master, place = cell
    old = place.group(0)
    lines[number] = lines[number].replace(old, f"+ PLACED ( {x * units} {y * units} )", 1)

    partial = arguments.layout + ".partial"
    with open(partial, "w") as stream:
        stream.writelines(lines)
    os.replace(partial, arguments.layout)
    print(f"spare_far_cell: {name} ({master}) moved from ({int(place.group(2)) / units:g}, "
          f"{int(place.group(3)) / units:g}) um to ({x}, {y}) um, at least {distance:.2f} um from every spare group")
    return 0


if __name__ == "__main__":
    sys.exit(main())
