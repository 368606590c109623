#!/usr/bin/env python3
# ----------------------------------------------------------------
# congestion_regions.py : global-route overflow by floorplan region
# ----------------------------------------------------------------
import argparse
import re
import sys

MACRO = "fakeram_256x128"
MOUTH_DEPTH_UM = 6.0
MOUTH_SIDE_UM = 2.0


def read_macros(def_path, lef_path, macro=MACRO, expected=8):
    size = None
    lines = open(lef_path).read().split("\n")
    for index, line in enumerate(lines):
        if line.strip() == f"MACRO {macro}":
            for following in lines[index:index + 20]:
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", following)
                if match:
                    size = (float(match.group(1)), float(match.group(2)))
                    break
            break
    if size is None:
        raise ValueError(f"no SIZE of {macro} in {lef_path}")

    units = None
    boxes = []
    for line in open(def_path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(rf"\s*- (\S+) {re.escape(macro)} \+ \w+ \( (-?\d+) (-?\d+) \) (\w+)", line)
        if match:
            if units is None:
                raise ValueError("components before UNITS in the DEF")
            x, y = int(match.group(2)) / units, int(match.group(3)) / units
            width, height = size if match.group(4) in ("N", "S", "FN", "FS") else size[::-1]
            boxes.append((match.group(1), x, y, x + width, y + height))
        if line.startswith("END COMPONENTS"):
            break
    if len(boxes) != expected:
        raise ValueError(f"{len(boxes)} macros in {def_path}, expected {expected}")
    return boxes


def stack_columns(boxes, gap=0.0):
    """One box, named without _lo or _hi, for each stack of two macros
    gap microns apart."""
    stacks = {}
    for name, x0, y0, x1, y1 in boxes:
        match = re.fullmatch(r"(.*u_macro)_(lo|hi)", name.replace("\\", ""))
        if not match:
            raise ValueError(f"{name} is no stacked macro")
        stacks.setdefault(match.group(1), []).append((x0, y0, x1, y1))
    columns = []
    for name, parts in sorted(stacks.items()):
        a, b = sorted(parts, key=lambda part: part[1]) if len(parts) == 2 else (None, None)
        if a is None or a[0] != b[0] or a[2] != b[2] or abs(b[1] - a[3] - gap) > 1e-6:
            raise ValueError(f"{name}_lo and _hi do not form one column")
        columns.append((name, a[0], a[1], b[2], b[3]))
    return columns


def regions(boxes):
    """Pin channels between facing macros, with a mouth zone at the
    band-side end of each channel and, between stacks, at the outer end."""
    channels = []
    for name, x0, y0, x1, y1 in boxes:
        if "u_sram_low" not in name:
            continue
        partner = next(box for box in boxes if box[0] == name.replace("u_sram_low", "u_sram_high"))
        left, right = sorted([(x0, x1), (partner[1], partner[3])])
        band_edge = y1 if y0 < 100 else y0
        outer_edge = y0 if y0 < 100 else y1
        channels.append((name.split(".")[0], left[1], right[0], y0, y1, band_edge, outer_edge))
    return channels


def classify(x, y, boxes, channels, outer_mouths=False):
    for bank, cx0, cx1, cy0, cy1, edge, outer in channels:
        if cx0 - MOUTH_SIDE_UM <= x <= cx1 + MOUTH_SIDE_UM and abs(y - edge) <= MOUTH_DEPTH_UM:
            return "mouth"
    for bank, cx0, cx1, cy0, cy1, edge, outer in channels:
        if outer_mouths and cx0 - MOUTH_SIDE_UM <= x <= cx1 + MOUTH_SIDE_UM and abs(y - outer) <= MOUTH_DEPTH_UM:
            return "outer mouth"
    for bank, cx0, cx1, cy0, cy1, edge, outer in channels:
        if cx0 <= x <= cx1 and cy0 <= y <= cy1:
            return "channel"
    for name, x0, y0, x1, y1 in boxes:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return "over macro"
    return "elsewhere"


def main():
    parser = argparse.ArgumentParser(description="global-route overflow by region")
    parser.add_argument("--def", dest="def_path", required=True, help="layout with the macros placed")
    parser.add_argument("--lef", required=True, help="the macro's LEF")
    parser.add_argument("--macro", default=MACRO, help="the bank macro's master")
    parser.add_argument("--stacks", action="store_true",
                        help="each column is a stack of two macros (u_macro_lo and u_macro_hi), read as one")
    parser.add_argument("--stack-gap", type=float, default=0.0, metavar="UM",
                        help="space between the two macros of a stack (default 0, abutting)")
    parser.add_argument("report", help="the global router's congestion report")
    arguments = parser.parse_args()

    try:
        boxes = read_macros(arguments.def_path, arguments.lef, arguments.macro, 16 if arguments.stacks else 8)
        if arguments.stacks:
            boxes = stack_columns(boxes, arguments.stack_gap)
        text = open(arguments.report).read()
        channels = regions(boxes)
    except (OSError, ValueError, StopIteration) as error:
        print(f"congestion_regions: FAIL, {error or 'a low macro without its high partner'}")
        return 1

    entries = re.findall(r"violation type: (\w+) congestion\s*\n\s*srcs:.*\n\s*comment: capacity:(\d+) usage:(\d+) "
                         r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    declared = text.count("violation type:")
    if len(entries) != declared:
        print(f"congestion_regions: FAIL, parsed {len(entries)} of {declared} entries in {arguments.report}")
        return 1

    totals = {}
    for direction, capacity, usage, congestion, x0, y0, x1, y1 in entries:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        region = classify(x, y, boxes, channels, arguments.stacks)
        count, overflow = totals.get(region, (0, 0))
        totals[region] = (count + 1, overflow + int(congestion))

    print(f"{'region':12} {'gcells':>7} {'overflow':>9}")
    names = ("mouth", "outer mouth") if arguments.stacks else ("mouth",)
    for region in names + ("channel", "over macro", "elsewhere"):
        count, overflow = totals.get(region, (0, 0))
        print(f"{region:12} {count:7d} {overflow:9d}")
    print(f"{'total':12} {len(entries):7d} {sum(value[1] for value in totals.values()):9d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
