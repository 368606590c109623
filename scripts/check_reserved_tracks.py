#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_reserved_tracks.py : no wire or via on reserved M7 tracks
# ----------------------------------------------------------------
import argparse
import math
import re
import sys

from check_floorplan import RESERVED_LAYER, RESERVED_STRIDE, Def


def read_tech(path):
    """Default wire widths and the shapes of the fixed vias, in microns."""
    widths = {}
    vias = {}
    layer = via = via_layer = None
    for line in open(path):
        words = line.split("#")[0].split()
        if words[:1] == ["LAYER"] and via is None and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["VIA"]:
            via = words[1]
            vias[via] = []
        elif via and words[:1] == ["LAYER"]:
            via_layer = words[1]
        elif via and words[:1] == ["RECT"]:
            vias[via].append((via_layer, [float(n) for n in words[1:5]]))
        elif words[:1] == ["END"] and via and words[1:2] == [via]:
            via = None
        elif layer and via is None and len(words) == 3 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
    return widths, vias


def read_rules(path):
    """Wire widths of the layout's non-default rules, in database units."""
    rules = {}
    inside = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["NONDEFAULTRULES"]:
            inside = True
        elif words[:2] == ["END", "NONDEFAULTRULES"] or words[:1] == ["COMPONENTS"]:
            break
        elif inside and words[:1] == ["-"]:
            rule = rules.setdefault(words[1], {})
        elif inside:
            rule.update((layer, int(width)) for layer, width in re.findall(r"LAYER (\S+) WIDTH (\d+)", line))
    return rules


class RoutedDef(Def):
    def __init__(self, path, widths, tech_vias):
        self.widths = widths
        self.tech_vias = tech_vias
        self.rules = read_rules(path)
        self.routed_nets = 0
        self.shapes = []
        super().__init__(path)

    def via_shapes(self, name, x, y):
        if name in self.vias:
            shapes = self.vias[name]
        elif name in self.tech_vias:
            shapes = [(layer, [round(v * self.units) for v in box]) for layer, box in self.tech_vias[name]]
        else:
            raise ValueError(f"{self.path}: unknown via {name}")
        return [(layer, [x + box[0], y + box[1], x + box[2], y + box[3]]) for layer, box in shapes]

    def read_nets(self, text):
        net = text.split()[1].replace("\\", "")
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        net_widths = self.rules[rule.group(1)] if rule else {}
        parts = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", text)[1:]
        if parts:
            self.routed_nets += 1
        for part in parts:
            part = re.split(r"\+ [A-Z]", part)[0].strip().rstrip(";")
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            layer = tokens[0]
            widths = net_widths
            index = 1
            if tokens[1] == "TAPER":
                widths = {}
                index = 2
            elif tokens[1] == "TAPERRULE":
                widths = self.rules[tokens[2]]
                index = 3
            half = widths.get(layer, round(self.widths[layer] * self.units)) // 2
            points = []
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) == 3 else half
                    points.append((x, y, extension))
                    index = close + 1
                elif token == "RECT":
                    x, y, _extension = points[-1]
                    box = [int(n) for n in tokens[index + 2:index + 6]]
                    self.shapes.append((net, layer, [x + box[0], y + box[1], x + box[2], y + box[3]]))
                    index += 7
                elif token == "MASK":
                    index += 2
                elif token in self.vias or token in self.tech_vias:
                    x, y, _extension = points[-1]
                    self.shapes += [(net, via_layer, box) for via_layer, box in self.via_shapes(token, x, y)]
                    index += 1
                else:
                    raise ValueError(f"{self.path}: net {net}: cannot read '{token}' in '{part[:80]}'")

            # Wires run between successive points and extend past each end
            for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
                if x0 == x1:
                    box = [x0 - half, min(y0, y1) - (e0 if y0 < y1 else e1),
                           x0 + half, max(y0, y1) + (e1 if y0 < y1 else e0)]
                elif y0 == y1:
                    box = [min(x0, x1) - (e0 if x0 < x1 else e1), y0 - half,
                           max(x0, x1) + (e1 if x0 < x1 else e0), y0 + half]
                else:
                    raise ValueError(f"{self.path}: net {net}: diagonal wire in '{part[:80]}'")
                self.shapes.append((net, layer, box))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("layout", help="DEF of the routed design")
    arguments = parser.parse_args()

    try:
        widths, tech_vias = read_tech(arguments.tech_lef)
        layout = RoutedDef(arguments.layout, widths, tech_vias)
        origin, count, step = layout.tracks[(RESERVED_LAYER, "X")]
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_reserved_tracks: FAIL, cannot read the inputs: {error}")
        return 1

    # A layout without wires would pass unseen
    if layout.routed_nets == 0:
        print(f"check_reserved_tracks: FAIL, {arguments.layout} holds no routed signal net")
        return 1

    # Supply shapes are checked too. The flow's last step deletes the track
    # obstructions, so only the shapes of the final layout show the grid
    # clear of the tracks.
    half = round(widths[RESERVED_LAYER] * layout.units) // 2
    blocked = []
    on_layer = 0
    for net, layer, (x0, _y0, x1, _y1) in layout.shapes + layout.special:
        if layer != RESERVED_LAYER:
            continue
        on_layer += 1
        first = math.floor((x0 - half - origin) / step)
        last = math.ceil((x1 + half - origin) / step)
        for track in range(max(first, 0), min(last, count - 1) + 1):
            centre = origin + track * step
            if track % RESERVED_STRIDE == 0 and x0 < centre + half and x1 > centre - half:
                blocked.append((net, layout.microns(centre)))

    reserved = len(range(0, count, RESERVED_STRIDE))
    print(f"{layout.routed_nets} routed signal nets, {on_layer} signal and supply shapes on {RESERVED_LAYER}, "
          f"{reserved} of {count} tracks reserved")
    for net, x in sorted(set(blocked))[:10]:
        print(f"FAIL  net {net} on the reserved track at x = {x:.3f} um")
    if blocked:
        print(f"check_reserved_tracks: FAIL, {len(blocked)} shapes of {len({net for net, _x in blocked})} nets "
              f"on reserved {RESERVED_LAYER} tracks")
        return 1
    print(f"check_reserved_tracks: ok, every reserved {RESERVED_LAYER} track free of wires and vias")
    return 0


if __name__ == "__main__":
    sys.exit(main())
