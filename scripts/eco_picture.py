#!/usr/bin/env python3
# ----------------------------------------------------------------
# eco_picture.py : added and removed cells of the ECO
# ----------------------------------------------------------------
"""Draws the die with its macros, the unchanged cells in grey, the cells
that the ECO added in red and the places of those it removed in blue."""

import argparse
import re
import struct
import zlib

import numpy as np


def read_components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return die, cells


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("picture")
    args = parser.parse_args()

    die, start = read_components(args.start)
    _, final = read_components(args.final)
    sizes = macro_sizes(args.lef)
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = np.zeros((height, args.width, 3), dtype=np.uint8)

    def box(x, y, w, h, colour):
        left, right = int((x - die[0]) * scale), int((x + w - die[0]) * scale) + 1
        top, bottom = height - int((y + h - die[1]) * scale) - 1, height - int((y - die[1]) * scale)
        image[max(top, 0):bottom, max(left, 0):right] = colour

    physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
    for name, (master, x, y) in final.items():
        if physical.match(master):
            continue
        width, height_um = sizes.get(master, (0.2, 0.27))
        colour = (90, 90, 90) if width < 5 else (60, 110, 60)
        if name not in start:
            continue
        box(x, y, width, height_um, colour)
    for name, (master, x, y) in start.items():
        if name not in final and not physical.match(master):
            box(x - 0.4, y - 0.4, 0.8, 0.8, (60, 140, 255))
    for name, (master, x, y) in final.items():
        if name not in start and not physical.match(master):
            box(x - 0.4, y - 0.4, 0.8, 0.8, (255, 60, 60))
    write_png(args.picture, image)
    added = sum(1 for name, item in final.items() if name not in start and not physical.match(item[0]))
    removed = sum(1 for name, item in start.items() if name not in final and not physical.match(item[0]))
    print(f"eco_picture: {added} added cells in red, {removed} removed in blue, {args.picture}")


if __name__ == "__main__":
    main()
