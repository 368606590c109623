#!/usr/bin/env python3
# ----------------------------------------------------------------
# wire_on_reserved_track.py : routed DEF with one reserved-track wire
# ----------------------------------------------------------------
# Test damage for the sign-off fault check. The layout is rewritten in
# place, so give it the copy's path and never the real build's.
import argparse
import os
import re
import sys


def read_setting(path, name):
    for line in open(path):
        match = re.match(rf"\s*(?:export\s+)?{name}\s*[:?]?=\s*(\S+)", line)
        if match:
            return match.group(1)
    raise KeyError(f"{path} sets no {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("layout", help="routed DEF, changed in place")
    arguments = parser.parse_args()

    layer = read_setting(arguments.config, "RESERVED_LAYER")
    stride = int(read_setting(arguments.config, "RESERVED_TRACK_STRIDE"))

    # Track grid of the layer, then the first signal wire that runs along
    # one of its tracks
    grid = None
    in_nets = False
    net = None
    target = None
    lines = open(arguments.layout).readlines()
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["TRACKS", "X"] and words[-3:-1] == ["LAYER", layer]:
            grid = int(words[2]), int(words[4]), int(words[6])
        elif words[:1] == ["NETS"]:
            in_nets = True
        elif words[:2] == ["END", "NETS"]:
            break
        elif in_nets and words[:1] == ["-"]:
            net = words[1]
        elif in_nets and grid and line.rstrip().endswith(")"):
            match = re.match(rf"\s*NEW {layer} \( (\d+) (\d+) \) \( \* (\d+) \)$", line.rstrip())
            if match and (int(match.group(1)) - grid[0]) % grid[2] == 0:
                target = number, net, [int(value) for value in match.groups()]
                break

    if grid is None or target is None:
        print(f"wire_on_reserved_track: {arguments.layout} has no {layer} track grid or no {layer} wire along it")
        return 1

    # Copy of that wire on the nearest reserved track to its left
    number, net, (x, y0, y1) = target
    origin, _count, step = grid
    track = (x - origin) // step
    reserved = track - track % stride
    x_reserved = origin + reserved * step
    lines.insert(number + 1, f"      NEW {layer} ( {x_reserved} {y0} ) ( * {y1} )\n")

    partial = arguments.layout + ".partial"
    with open(partial, "w") as stream:
        stream.writelines(lines)
    os.replace(partial, arguments.layout)
    print(f"wire_on_reserved_track: net {net} has a {layer} wire from y = {y0} to {y1} on track {reserved} "
          f"(x = {x_reserved}), beside its own on track {track}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
