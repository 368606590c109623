#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_abstract.py : abstract read back against the routed layout
# ----------------------------------------------------------------
import argparse
import re
import sys

from check_floorplan import SUPPLY_LAYERS, read_config

failures = []


def check(ok, message):
    print(("ok    " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


# ----------------------------------------------------------------
# Readers
# ----------------------------------------------------------------
def read_rule(path, layer):
    """Width and spacing of a routing layer, in microns."""
    inside = False
    rule = {}
    for line in open(path):
        words = line.split("#")[0].split()
        if words[:2] == ["LAYER", layer]:
            inside = True
        elif inside and words[:2] == ["END", layer]:
            break
        elif inside and words[:1] in (["WIDTH"], ["SPACING"]) and len(words) == 3:
            rule.setdefault(words[0].lower(), float(words[1]))
    return rule


def read_lef(path):
    """Size, pins and obstructions of the one macro, in database units."""
    macro = {"pins": {}, "obstructions": {}}
    pin = layer = None
    obstructing = False
    for line in open(path):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (micro(words[1]), micro(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"use": "SIGNAL", "direction": None, "shapes": set()}
        elif pin and words[0] == "USE":
            macro["pins"][pin]["use"] = words[1]
        elif pin and words[0] == "DIRECTION":
            macro["pins"][pin]["direction"] = words[1]
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif words[0] == "OBS":
            obstructing = True
        elif obstructing and words[0] == "END":
            obstructing = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(micro(value) for value in words[1:5])
            if pin:
                macro["pins"][pin]["shapes"].add((layer, box))
            elif obstructing:
                macro["obstructions"].setdefault(layer, []).append(box)
    return macro


def micro(value):
    """Microns to nanometres, the layout's database unit."""
    return round(float(value) * 1000)


def read_def(path):
    """Die, tracks and pins of the layout."""
    layout = {"tracks": {}, "pins": {}}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if words[:2] == ["END", "PINS"]:
            break
        if words[:2] == ["UNITS", "DISTANCE"] and int(words[3]) != 1000:
            raise ValueError(f"{path}: {words[3]} units a micron, 1000 expected")
        if words[:1] == ["DIEAREA"]:
            layout["die"] = tuple(int(n) for n in re.findall(r"-?\d+", line)[:4])
        elif words[:1] == ["TRACKS"]:
            layout["tracks"][(words[8], words[1])] = (int(words[2]), int(words[4]), int(words[6]))
        elif words[:1] == ["PINS"]:
            section = "PINS"
        elif section == "PINS":
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                read_pin(layout["pins"], statement.strip(), path)
                statement = ""
    return layout


def read_pin(pins, text, path):
    name = text.split()[1].replace("\\", "")
    use = re.search(r"\+ USE (\S+)", text)
    direction = re.search(r"\+ DIRECTION (\S+)", text)
    shapes = set()
    for port in text.split("+ PORT")[1:] or [text]:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not place:
            raise ValueError(f"{path}: pin {name} is not placed")
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation != "N":
            raise ValueError(f"{path}: pin {name} in orientation {orientation}, which this check does not turn")
        for layer, *box in re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?(?:SPACING \d+ |DESIGNRULEWIDTH \d+ )?"
                                      r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            x0, y0, x1, y1 = (int(n) for n in box)
            shapes.add((layer, (x + x0, y + y0, x + x1, y + y1)))
    pins[name] = {"use": use.group(1) if use else "SIGNAL",
                  "direction": direction.group(1) if direction else None, "shapes": shapes}


def covered(boxes, low, high):
    """True if the union of the spans in boxes covers low to high."""
    reach = low
    for start, end in sorted(boxes):
        if start > reach:
            return False
        reach = max(reach, end)
        if reach >= high:
            return True
    return reach >= high


def lef_obstruction_lines(path, layer):
    """The abstract's lines, less its obstruction on layer."""
    kept = []
    obstructing = skipping = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["OBS"]:
            obstructing = True
        elif obstructing and words[:1] == ["END"]:
            obstructing = skipping = False
        elif obstructing and words[:1] == ["LAYER"]:
            skipping = words[1] == layer
            if skipping:
                continue
        if not skipping:
            kept.append(line)
    return kept


# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the layout flow's config.mk")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the routed layout's DEF")
    parser.add_argument("--written", help="the abstract as the writer gave it, before its obstruction was replaced")
    parser.add_argument("lef", help="the abstract")
    arguments = parser.parse_args()

    try:
        settings = read_config(arguments.config)
        reserved_layer = settings["RESERVED_LAYER"]
        stride = int(settings["RESERVED_TRACK_STRIDE"])
        pin_layers = set(settings["IO_PLACER_H"].split() + settings["IO_PLACER_V"].split())
        rule = read_rule(arguments.tech_lef, reserved_layer)
        width, spacing = micro(rule["width"]), micro(rule["spacing"])
        macro = read_lef(arguments.lef)
        layout = read_def(arguments.layout)
        origin, count, step = layout["tracks"][(reserved_layer, "X")]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_abstract: FAIL, cannot read the inputs: {error}")
        return 1

    # Outline
    x0, y0, x1, y1 = layout["die"]
    check(macro.get("size") == (x1 - x0, y1 - y0) and (x0, y0) == (0, 0),
          f"outline {macro.get('size')} nm as the die {layout['die']}")

    # Signal pins as placed
    signal = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    abstract = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    moved = sorted(name for name in signal if name not in abstract or abstract[name]["shapes"] != signal[name]["shapes"]
                   or abstract[name]["direction"] != signal[name]["direction"])
    extra = sorted(set(abstract) - set(signal))
    check(not moved and not extra,
          f"{len(abstract)} signal pins with the layout's shapes and directions"
          + (f", differing: {(moved + extra)[:5]}" if moved or extra else ""))
    layers = {layer for pin in abstract.values() for layer, _box in pin["shapes"]}
    check(layers <= pin_layers, f"signal pins on {sorted(layers)}, the flow's pin layers {sorted(pin_layers)}")

    # Supply pins as placed
    supplies = sorted(name for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    check(len(signal) > 0 and len(supplies) == 2, f"the layout has {len(signal)} signal pins and supply pins {supplies}")
    for name in supplies:
        pin = layout["pins"][name]
        shapes = macro["pins"].get(name, {}).get("shapes", set())
        layers = sorted({layer for layer, _box in shapes})
        check(shapes == pin["shapes"] and set(layers) == set(SUPPLY_LAYERS),
              f"supply pin {name}: {len(shapes)} shapes on {layers}, the layout has {len(pin['shapes'])}")

    # Other layers as written
    if arguments.written:
        same = lef_obstruction_lines(arguments.lef, reserved_layer) == \
            lef_obstruction_lines(arguments.written, reserved_layer)
        check(same, f"every line but the {reserved_layer} obstruction as the abstract writer gave it")
    lower = sorted(layer for layer in macro["obstructions"] if re.fullmatch(r"M\d", layer)
                   and int(layer[1:]) < int(reserved_layer[1:]))
    check(len(lower) == int(reserved_layer[1:]) - 1, f"obstructions on {lower}")

    # Reserved tracks open from edge to edge, and every other track closed.
    # A reserved track is open where no obstruction comes within the
    # minimum spacing of its wire.
    strips = [(bx0, by0, bx1, by1) for bx0, by0, bx1, by1 in macro["obstructions"].get(reserved_layer, [])]
    blocked = []
    open_tracks = []
    for index in range(count):
        x = origin + index * step
        if index % stride == 0:
            low, high = x - width // 2 - spacing, x + width // 2 + spacing
            if any(bx0 < high and bx1 > low for bx0, _by0, bx1, _by1 in strips):
                blocked.append(x)
        else:
            low, high = x - width // 2, x + width // 2
            spans = [(by0, by1) for bx0, by0, bx1, by1 in strips if bx0 <= low and bx1 >= high]
            if not covered(spans, y0, y1):
                open_tracks.append(x)
    reserved = len(range(0, count, stride))
    check(not blocked, f"{reserved - len(blocked)} of {reserved} reserved {reserved_layer} tracks open from edge "
          f"to edge" + (f", obstructed at x = {[x / 1000 for x in blocked[:5]]} um" if blocked else ""))
    check(not open_tracks, f"{count - reserved - len(open_tracks)} of {count - reserved} other {reserved_layer} tracks "
          f"obstructed from edge to edge" + (f", open at x = {[x / 1000 for x in open_tracks[:5]]} um"
                                             if open_tracks else ""))

    if failures:
        print(f"check_abstract: FAIL, {len(failures)} checks failed")
        return 1
    print(f"check_abstract: ok, {reserved} reserved {reserved_layer} tracks open and the pins as placed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
