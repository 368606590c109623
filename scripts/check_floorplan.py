#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_floorplan.py : floorplan, pin, scan and layer targets
# ----------------------------------------------------------------
import argparse
import collections
import fnmatch
import re
import sys

UTILIZATION = (0.505, 0.535)
RESERVED_LAYER = "M7"
RESERVED_STRIDE = 3
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
CHAINS = 16
BANK_PLACES = {
    0: ("west", "north"),
    1: ("east", "north"),
    2: ("west", "south"),
    3: ("east", "south"),
}
# DEF orientation of each macro: the low macro mirrored about y, the south
# pairs flipped about x.
ORIENTATIONS = {
    ("north", "low"): "FN",
    ("north", "high"): "N",
    ("south", "low"): "S",
    ("south", "high"): "FS",
}
PIN_SIDES = [
    ("fw*", "west"),
    ("out_*", "east"),
    ("csr_*", "north"),
    ("reg_clk", "north"),
    ("reg_rst_n", "north"),
    ("clk", "south"),
    ("rst_n", "south"),
    ("scan_en", "south"),
    ("test_mode", "south"),
    ("scan_in*", "south"),
    ("scan_out*", "south"),
]

failures = []


def check(ok, message):
    print(("ok    " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


# ----------------------------------------------------------------
# Readers
# ----------------------------------------------------------------
def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for _depth in range(4):
        for key, value in settings.items():
            settings[key] = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), m.group(0)), value)
    return settings


def read_lef_sizes(paths):
    """Cell sizes, the centre height of each macro's first read-data pin
    and of every signal pin of a block, and the shapes of the technology's
    vias."""
    sizes = {}
    for path in paths:
        macro = pin = via = layer = None
        block = False
        for line in open(path):
            words = line.split()
            if words[:1] == ["VIA"] and len(words) > 1:
                via, macro = words[1], None
                sizes[f"via:{via}"] = []
            elif via and words[:1] == ["LAYER"]:
                layer = words[1]
            elif via and words[:1] == ["RECT"]:
                sizes[f"via:{via}"].append((layer, [round(float(v) * 1000) for v in words[1:5]]))
            elif words[:1] == ["END"] and via and words[1:2] == [via]:
                via = None
            if words[:1] == ["MACRO"]:
                macro, pin, block = words[1], None, False
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["OBS"]:
                pin = None
            elif block and pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                sizes.get(f"{macro}:pins", {}).pop(pin, None)
                pin = None
            if pin == "rd_out[0]" and words[:1] == ["RECT"] and f"{macro}:{pin}" not in sizes:
                sizes[f"{macro}:{pin}"] = (float(words[2]) + float(words[4])) / 2
            if block and pin and words[:1] == ["RECT"]:
                sizes.setdefault(f"{macro}:pins", {}).setdefault(pin, (float(words[2]) + float(words[4])) / 2)
    return sizes


def statements(lines):
    """Joins DEF statements that run over several lines."""
    text = ""
    for line in lines:
        text += " " + line.strip()
        if text.rstrip().endswith(";"):
            yield text.strip()
            text = ""


class Def:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = collections.defaultdict(list)
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special = []
        self.nets = {}
        self.routes = []
        section = None
        lines = []
        for line in open(path):
            head = line.split()[:1]
            if head and head[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES") \
                    and line.rstrip().endswith(";"):
                section = head[0]
                continue
            if head == ["END"]:
                section = None
                continue
            if section is None:
                self.header(line)
            else:
                lines.append((section, line))
        grouped = collections.defaultdict(list)
        for section, line in lines:
            grouped[section].append(line)
        for section, body in grouped.items():
            for statement in statements(body):
                getattr(self, "read_" + section.lower())(statement)

    def header(self, line):
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            self.units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            self.die = numbers[:4]
        elif words[:1] == ["ROW"]:
            self.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif words[:1] == ["TRACKS"]:
            self.tracks[(words[8], words[1])] = (int(words[2]), int(words[4]), int(words[6]))

    def read_components(self, text):
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name = match.group(1).replace("\\", "")
            self.components[name] = (match.group(2), int(match.group(4)), int(match.group(5)), match.group(6))
        elif text.startswith("-"):
            name, master = text.split()[1:3]
            self.components[name.replace("\\", "")] = (master, None, None, None)

    def read_pins(self, text):
        name = text.split()[1].replace("\\", "")
        layers = re.findall(r"\+ LAYER (\S+) \(", text)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        net = re.search(r"\+ NET (\S+)", text)
        self.pins[name] = {
            "layer": layers[0] if layers else None,
            "layers": set(layers),
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "net": net.group(1).replace("\\", "") if net else None,
        }

    def read_vias(self, text):
        name = text.split()[1]
        shapes = [(layer, [int(n) for n in box])
                  for layer, *box in re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+) .*\+ LAYERS (\S+) (\S+) (\S+) .*\+ CUTSPACING (\d+) (\d+) "
                         r".*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text)
        if rule:
            cut_x, cut_y = int(rule.group(1)), int(rule.group(2))
            bottom, top = rule.group(3), rule.group(5)
            space_x, space_y = int(rule.group(6)), int(rule.group(7))
            enclosure = [int(rule.group(n)) for n in range(8, 12)]
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            for layer, (ex, ey) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
                shapes.append((layer, [-width // 2 - ex, -height // 2 - ey, width // 2 + ex, height // 2 + ey]))
        elif not shapes:
            raise ValueError(f"{self.path}: via {name} is neither drawn nor generated")
        self.vias[name] = shapes

    def read_blockages(self, text):
        box = [int(n) for n in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)[0]]
        layer = re.search(r"- LAYER (\S+)", text)
        partial = re.search(r"\+ PARTIAL ([\d.]+)", text)
        self.blockages.append({
            "kind": "routing" if layer else "placement",
            "layer": layer.group(1) if layer else None,
            "density": float(partial.group(1)) if partial else None,
            "box": box,
        })

    def read_specialnets(self, text):
        net = text.split()[1]
        for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
            part = re.sub(r"\+ (USE|SOURCE|WEIGHT|FIXEDBUMP)\b.*", "", part).strip().rstrip(";")
            words = part.replace("(", " ( ").replace(")", " ) ").split()
            layer, width = words[0], int(words[1])
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", " ".join(words))
            via = words[-1] if words[-1] not in (")", ";") and not words[-1].startswith("+") else None
            last = None
            segment = []
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                segment.append((x, y))
                last = (x, y)
            if len(segment) == 2:
                (x0, y0), (x1, y1) = segment
                half = width // 2
                if x0 == x1:
                    box = [x0 - half, min(y0, y1), x0 + half, max(y0, y1)]
                else:
                    box = [min(x0, x1), y0 - half, max(x0, x1), y0 + half]
                self.special.append((net, layer, box))
            if via and segment:
                x, y = segment[-1]
                if via not in self.vias:
                    raise ValueError(f"{self.path}: unknown via {via}")
                for via_layer, (x0, y0, x1, y1) in self.vias[via]:
                    self.special.append((net, via_layer, [x + x0, y + y0, x + x1, y + y1]))

    def read_nets(self, text):
        name = text.split()[1].replace("\\", "")
        connections = [(owner.replace("\\", ""), pin)
                       for owner, pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])]
        layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", text))
        self.nets[name] = {"connections": connections, "layers": layers}
        if "+ ROUTED" in text:
            self.routes.append((name, text[text.index("+ ROUTED"):]))

    def microns(self, value):
        return value / self.units


# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------
def check_utilization(floorplan, sizes):
    row_height = round(sizes["TAPCELL_ASAP7_75t_L"][1] * floorplan.units)
    core = [min(x for x, _y, _n, _s in floorplan.rows), min(y for _x, y, _n, _s in floorplan.rows),
            max(x + n * s for x, _y, n, s in floorplan.rows), max(y for _x, y, _n, _s in floorplan.rows) + row_height]
    core_area = floorplan.microns(core[2] - core[0]) * floorplan.microns(core[3] - core[1])
    cells = macros = 0.0
    for name, (master, *_rest) in floorplan.components.items():
        if master not in sizes:
            check(False, f"no LEF size for {master}")
            continue
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macros += width * height
        elif not master.startswith("TAPCELL"):
            cells += width * height
    share = (cells + macros) / core_area
    check(UTILIZATION[0] <= share <= UTILIZATION[1],
          f"starting utilization {100 * share:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, "
          f"core {core_area:.0f} um2), target 52%")
    return core


def check_macros(placed, sizes, core, settings):
    die_x = (placed.die[0] + placed.die[2]) / 2
    die_y = (placed.die[1] + placed.die[3]) / 2
    macros = {}
    for name, (master, x, y, orientation) in placed.components.items():
        if "256x256" in master:
            check(False, f"{name} is a {master}")
        if master != "fakeram_256x128":
            continue
        match = re.search(r"u_bank([0-3])[./]u_sram_(low|high)[./]u_macro$", name)
        if not match:
            check(False, f"macro {name} belongs to no bank")
            continue
        bank, half = int(match.group(1)), match.group(2)
        side, row = BANK_PLACES[bank]
        width, height = (round(v * placed.units) for v in sizes[master])
        macros[(bank, half)] = (x, y, x + width, y + height)
        where_ok = (x < die_x) == (side == "west") and (y > die_y) == (row == "north")
        check(where_ok, f"{name} stands in the {row}-{side} corner")
        check(orientation == ORIENTATIONS[(row, half)],
              f"{name} orientation {orientation}, expected {ORIENTATIONS[(row, half)]}")
        edge_ok = (y + height >= core[3] - placed.units) if row == "north" else (y <= core[1] + placed.units)
        check(edge_ok, f"{name} stands against the {row} edge")
        origin, _count, step = placed.tracks[("M4", "Y")]
        offset = round(sizes["fakeram_256x128:rd_out[0]"] * placed.units)
        pin = y + offset if orientation in ("N", "FN") else y + height - offset
        check((pin - origin) % step == 0, f"{name} pins on the M4 tracks")
    if len(macros) != 8:
        check(False, f"{len(macros)} bank macros, expected 8")
        return macros
    channel = round(float(settings["BANK_CHANNEL_WIDTH"]) * placed.units)
    for bank in range(4):
        low, high = macros[(bank, "low")], macros[(bank, "high")]
        check(high[0] - low[2] == channel, f"bank {bank} pin channel {placed.microns(high[0] - low[2]):.2f} um")
    return macros


def check_stacks(placed, sizes, core, settings, master, reference=None, gap=0.0):
    """Each bank column as a stack of two macros in the column's
    orientation, bits 63:0 (u_macro_lo) next to the band and bits 127:64
    (u_macro_hi) gap microns further out."""
    die_x = (placed.die[0] + placed.die[2]) / 2
    die_y = (placed.die[1] + placed.die[3]) / 2
    if master not in sizes or f"{master}:pins" not in sizes:
        check(False, f"no LEF size or pins for {master}")
        return {}
    width, height = (round(v * placed.units) for v in sizes[master])
    origin, _count, step = placed.tracks[("M4", "Y")]
    pins = sizes[f"{master}:pins"]
    stacks = collections.defaultdict(dict)
    for name, (cell, x, y, orientation) in placed.components.items():
        if "256x256" in cell:
            check(False, f"{name} is a {cell}")
        if cell != master:
            if cell.startswith("fakeram"):
                check(False, f"{name} is a {cell}, expected {master}")
            continue
        match = re.search(r"u_bank([0-3])[./]u_sram_(low|high)[./]u_macro_(lo|hi)$", name)
        if not match:
            check(False, f"macro {name} belongs to no stack")
            continue
        if x is None:
            check(False, f"macro {name} is not placed")
            continue
        bank, half, level = int(match.group(1)), match.group(2), match.group(3)
        side, row = BANK_PLACES[bank]
        box = (x, y, x + width, y + height)
        stacks[(bank, half)][level] = (name, box, orientation)
        where_ok = (x < die_x) == (side == "west") and (y > die_y) == (row == "north")
        check(where_ok, f"{name} stands in the {row}-{side} corner")
        check(orientation == ORIENTATIONS[(row, half)],
              f"{name} orientation {orientation}, expected {ORIENTATIONS[(row, half)]}")
        inside = core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3]
        check(inside, f"{name} lies inside the core")
        centres = [y + round(offset * placed.units) if orientation in ("N", "FN")
                   else y + height - round(offset * placed.units) for offset in pins.values()]
        off = sum(1 for centre in centres if (centre - origin) % step)
        check(off == 0, f"{name} pins on the M4 tracks ({len(centres)} pins, {off} off)")
    placed_count = sum(len(levels) for levels in stacks.values())
    if placed_count != 16 or len(stacks) != 8:
        check(False, f"{placed_count} stacked macros in {len(stacks)} columns, expected 16 in 8")
        return {}

    columns = {}
    for (bank, half), levels in sorted(stacks.items()):
        _side, row = BANK_PLACES[bank]
        inner, outer = levels["lo"][1], levels["hi"][1]
        rise = height + round(gap * placed.units)
        rise = rise if row == "north" else -rise
        check(outer[0] == inner[0] and outer[1] - inner[1] == rise,
              f"bank {bank} {half} stack: u_macro_hi origin {placed.microns(outer[0] - inner[0]):+.3f} um in x and "
              f"{placed.microns(outer[1] - inner[1]):+.3f} um in y from u_macro_lo, expected 0 and "
              f"{placed.microns(rise):+.3f}")
        edge_ok = (outer[3] >= core[3] - placed.units) if row == "north" else (outer[1] <= core[1] + placed.units)
        check(edge_ok, f"bank {bank} {half} stack stands against the {row} edge")
        columns[(bank, half)] = (min(inner[0], outer[0]), min(inner[1], outer[1]),
                                 max(inner[2], outer[2]), max(inner[3], outer[3]))

    # A stack keeps the corner of release 1.5's column at the core's edge;
    # that column was two macro heights tall.
    if reference:
        for (bank, half), box in sorted(columns.items()):
            _side, row = BANK_PLACES[bank]
            orientation = stacks[(bank, half)]["lo"][2]
            edge = box[3] if row == "north" else box[1]
            here = (box[0], edge, orientation)
            there = reference.get((bank, half))
            if there:
                there = (there[0], there[1] + 2 * height if row == "north" else there[1], there[2])
            check(here == there, f"bank {bank} {half} stack corner ({placed.microns(box[0]):.3f}, "
                                 f"{placed.microns(edge):.3f}) um in {orientation}, reference column "
                                 + (f"({placed.microns(there[0]):.3f}, {placed.microns(there[1]):.3f}) um in {there[2]}"
                                    if there else "missing"))
    channel = round(float(settings["BANK_CHANNEL_WIDTH"]) * placed.units)
    for bank in range(4):
        low, high = columns[(bank, "low")], columns[(bank, "high")]
        check(high[0] - low[2] == channel, f"bank {bank} pin channel {placed.microns(high[0] - low[2]):.2f} um")
    return columns


def reference_columns(path):
    """Origin and orientation of each bank macro of a layout with one macro
    a column."""
    layout = Def(path)
    columns = {}
    for name, (_master, x, y, orientation) in layout.components.items():
        match = re.search(r"u_bank([0-3])[./]u_sram_(low|high)[./]u_macro$", name)
        if match and x is not None:
            columns[(int(match.group(1)), match.group(2))] = (x, y, orientation)
    if len(columns) != 8:
        raise ValueError(f"{path} holds {len(columns)} placed bank macros, expected 8")
    return columns


def check_keepouts(floorplan, macros, settings):
    halo = round(float(settings["MACRO_ROWS_HALO_X"]) * floorplan.units)
    near = 0
    for x, y, count, step in floorplan.rows:
        row = (x, y, x + count * step, y + floorplan.row_height)
        for box in macros.values():
            grown = (box[0] - halo + 1, box[1] - halo + 1, box[2] + halo - 1, box[3] + halo - 1)
            if row[0] < grown[2] and row[2] > grown[0] and row[1] < grown[3] and row[3] > grown[1]:
                near += 1
    check(near == 0, f"rows keep a {settings['MACRO_ROWS_HALO_X']} um halo from every macro ({near} rows too near)")
    density = float(settings["CHANNEL_MAX_DENSITY"])
    for bank in range(4):
        low, high = macros[(bank, "low")], macros[(bank, "high")]
        covered = [b for b in floorplan.blockages
                   if b["kind"] == "placement" and b["density"] == density
                   and low[2] <= b["box"][0] and b["box"][2] <= high[0]
                   and b["box"][1] >= low[1] - 300 and b["box"][3] <= low[3] + 300]
        check(len(covered) == 1, f"bank {bank} pin channel has a {density:.0f}% partial blockage")


def check_pins(placed):
    die = placed.die
    sides = {}
    for name, pin in placed.pins.items():
        if name in ("VDD", "VSS"):
            continue
        if pin["x"] is None:
            check(False, f"pin {name} is not placed")
            continue
        if pin["x"] <= die[0] + 100:
            sides[name] = "west"
        elif pin["x"] >= die[2] - 100:
            sides[name] = "east"
        elif pin["y"] <= die[1] + 100:
            sides[name] = "south"
        elif pin["y"] >= die[3] - 100:
            sides[name] = "north"
        else:
            sides[name] = "inside"
    for pattern, side in PIN_SIDES:
        names = [n for n in sides if fnmatch.fnmatchcase(n, pattern)]
        wrong = [n for n in names if sides[n] != side]
        check(names and not wrong, f"{len(names)} pins {pattern} on the {side} edge"
              + (f", but {wrong[:3]} elsewhere" if wrong else ""))
    west = sorted((n for n in sides if n.startswith("fw")), key=lambda n: -placed.pins[n]["y"])
    order = []
    for port in range(4):
        order += [f"fw{port}_valid", f"fw{port}_ready"] + [f"fw{port}_data[{bit}]" for bit in range(256)]
    check(west == order, f"fit-worker pins run north to south in port order ({len(west)} pins)")
    layers = {placed.pins[n]["layer"] for n in west}
    check(layers <= {"M4", "M6"}, f"fit-worker pins on {sorted(layers)}, allowed M4 and M6")


def trace_clock(placed, net, drivers):
    while True:
        ports = [owner_pin for owner_pin in placed.nets[net]["connections"] if owner_pin[0] == "PIN"]
        if ports:
            return ports[0][1]
        driver = drivers.get(net)
        if driver is None:
            return None
        name, _pin = driver
        master = placed.components[name][0]
        source = "CLK" if master.startswith("ICG") else "A"
        net = next((n for n, c in pin_nets(placed, name) if c == source), None)
        if net is None:
            return None


def pin_nets(placed, component):
    return placed.pin_index.get(component, [])


def check_scan(placed, excluded=(), used=()):
    placed.pin_index = collections.defaultdict(list)
    drivers = {}
    outputs = {"QN", "Q", "Y", "GCLK", "CON", "SN", "H", "L"}
    for net, data in placed.nets.items():
        for owner, pin in data["connections"]:
            if owner != "PIN":
                placed.pin_index[owner].append((net, pin))
                if pin in outputs:
                    drivers[net] = (owner, pin)
    scan_flops = {n for n, c in placed.components.items()
                  if c[0].startswith("SDFH")
                  and (n in used or not any(fnmatch.fnmatchcase(n, p) for p in excluded))}
    plain_flops = {n for n, c in placed.components.items() if re.match(r"DFF", c[0])}
    synchronizers = [n for n in plain_flops
                     if any(fnmatch.fnmatchcase(level, "u_sync*") or fnmatch.fnmatchcase(level, "u_*reset*")
                            for level in re.split(r"[./]", n)[:-1])]
    check(len(synchronizers) == len(plain_flops) and plain_flops,
          f"{len(plain_flops)} plain flip-flops, all in synchronizers")
    swapped_synchronizers = [n for n in scan_flops
                             if any(fnmatch.fnmatchcase(level, "u_sync*") or fnmatch.fnmatchcase(level, "u_*reset*")
                                    for level in re.split(r"[./]", n)[:-1])]
    check(not swapped_synchronizers, f"no synchronizer flip-flop is a scan flip-flop ({len(swapped_synchronizers)})")
    loads = collections.defaultdict(list)
    for net, data in placed.nets.items():
        for owner, pin in data["connections"]:
            if owner != "PIN" and pin not in outputs:
                loads[net].append((owner, pin))

    def through_buffers(net):
        """The nets that carry a net's value through buffers and inverter pairs, itself first."""
        reached = [(net, 0)]
        for current, inverted in reached:
            for owner, pin in loads[current]:
                master = placed.components[owner][0]
                if pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master):
                    flip = inverted ^ bool(re.match(r"(INV|CKINV)", master))
                    reached += [(n, flip) for n, p in pin_nets(placed, owner) if p == "Y"]
        return [n for n, inverted in reached if not inverted]

    seen = set()
    chains = 0
    for chain in range(CHAINS):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = placed.pins.get(port_in, {}).get("net")
        length = 0
        clocks = set()
        while net is not None:
            reached = through_buffers(net)
            if any(("PIN", port_out) in placed.nets[n]["connections"] for n in reached):
                break
            flops = [owner for n in reached for owner, pin in loads[n] if pin == "SI"]
            if len(flops) != 1 or flops[0] in seen:
                net = None
                break
            flop = flops[0]
            seen.add(flop)
            length += 1
            clock_net = next(n for n, p in pin_nets(placed, flop) if p == "CLK")
            clocks.add(trace_clock(placed, clock_net, drivers))
            net = next((n for n, p in pin_nets(placed, flop) if p == "QN"), None)
        ok = net is not None and length > 0 and len(clocks) == 1 and None not in clocks
        chains += ok
        check(ok, f"scan chain {chain}: {port_in} to {port_out}, {length} flip-flops on {sorted(map(str, clocks))}")
    check(seen == scan_flops, f"chains hold all {len(scan_flops)} scan flip-flops ({len(scan_flops - seen)} left out)")
    check(chains == CHAINS, f"{chains} of {CHAINS} chains stitched")


def check_layers(floorplan, placed, settings, sizes):
    check(settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS and settings.get("MAX_ROUTING_LAYER") == "M7",
          f"signal layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
          f"allowed M1 to M7")
    supply_layers = {layer for _net, layer, _box in placed.special}
    check(set(SUPPLY_LAYERS) <= supply_layers, f"supply straps on {sorted(set(SUPPLY_LAYERS) & supply_layers)}")
    supply_pins = set().union(*(placed.pins[n]["layers"] for n in ("VDD", "VSS") if n in placed.pins))
    check(supply_pins and supply_pins <= set(SUPPLY_LAYERS), f"supply pins on {sorted(supply_pins)}")
    above = [n for n, data in placed.nets.items() if data["layers"] & set(SUPPLY_LAYERS)]
    check(not above, f"no signal wire on M8 or M9 ({len(above)} nets)")
    origin, count, step = placed.tracks[(RESERVED_LAYER, "X")]
    reserved = [origin + index * step for index in range(0, count, RESERVED_STRIDE)]
    blocked = {(b["box"][0] + b["box"][2]) // 2 for b in placed.blockages
               if b["kind"] == "routing" and b["layer"] == RESERVED_LAYER
               and b["box"][1] <= placed.die[1] and b["box"][3] >= placed.die[3]}
    missing = [x for x in reserved if x not in blocked]
    check(not missing, f"{len(reserved)} reserved {RESERVED_LAYER} tracks carry a full-height obstruction "
          f"({len(missing)} missing)")
    width = 32
    on_track = 0
    for _net, layer, box in placed.special:
        if layer != RESERVED_LAYER:
            continue
        first = -(-(box[0] - width // 2 - origin) // step)
        last = (box[2] + width // 2 - origin) // step
        on_track += sum(1 for track in range(first, last + 1) if track % RESERVED_STRIDE == 0)
    check(on_track == 0, f"no supply shape or via on a reserved {RESERVED_LAYER} track ({on_track} found)")
    on_track = 0
    routed = 0
    for _net, route in placed.routes:
        for part in re.split(r"\+ ROUTED|\bNEW\b", route)[1:]:
            part = re.sub(r"\+ (USE|SHAPE|SOURCE|WEIGHT)\b.*", "", part).strip().rstrip(";")
            words = part.replace("(", " ( ").replace(")", " ) ").split()
            layer = words[0]
            points = []
            last = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", " ".join(words)):
                last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
                points.append(last)
            shapes = []
            if layer == RESERVED_LAYER and len(points) == 2:
                shapes.append([min(points[0][0], points[1][0]) - width // 2, 0,
                               max(points[0][0], points[1][0]) + width // 2, 0])
            via = words[-1] if words and words[-1] not in (")",) else None
            if via and points:
                drawn = placed.vias.get(via) or sizes.get(f"via:{via}")
                if drawn is None:
                    check(False, f"via {via} of a signal net is unknown")
                    continue
                x, y = points[-1]
                shapes += [[x + b[0], 0, x + b[2], 0] for l, b in drawn if l == RESERVED_LAYER]
            for box in shapes:
                routed += 1
                first = -(-(box[0] - width // 2 - origin) // step)
                last_track = (box[2] + width // 2 - origin) // step
                on_track += sum(1 for track in range(first, last_track + 1) if track % RESERVED_STRIDE == 0)
    check(on_track == 0, f"no signal wire or via on a reserved {RESERVED_LAYER} track "
          f"({routed} signal shapes on {RESERVED_LAYER}, {on_track} on reserved tracks)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the first floorplan")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--exclude", nargs="*", default=[], help="flip-flops kept off the chains by name")
    parser.add_argument("--used", help="list of spares that a fix put to use, which are not excluded")
    parser.add_argument("--stacks", metavar="MACRO", help="each bank column is a stack of two MACRO macros")
    parser.add_argument("--reference", help="placed DEF with one macro a column, whose origins the stacks keep")
    parser.add_argument("--stack-gap", type=float, default=0.0, metavar="UM",
                        help="space between the two macros of a stack (default 0, abutting)")
    arguments = parser.parse_args()

    try:
        used = set()
        if arguments.used:
            used = {line.split("\t")[0] for line in open(arguments.used) if line.strip() and not line.startswith("#")}
            if not used:
                raise ValueError(f"{arguments.used} names no spare")
        settings = read_config(arguments.config)
        sizes = read_lef_sizes(arguments.lef)
        floorplan = Def(arguments.floorplan)
        placed = Def(arguments.placed)
        if arguments.reference and not arguments.stacks:
            raise ValueError("--reference serves --stacks only")
        reference = reference_columns(arguments.reference) if arguments.reference else None
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  cannot read the inputs: {error}")
        return 1

    floorplan.row_height = round(sizes["TAPCELL_ASAP7_75t_L"][1] * floorplan.units)
    core = check_utilization(floorplan, sizes)
    if arguments.stacks:
        macros = check_stacks(placed, sizes, core, settings, arguments.stacks, reference, arguments.stack_gap)
    else:
        macros = check_macros(placed, sizes, core, settings)
    if len(macros) == 8:
        check_keepouts(floorplan, macros, settings)
    check_pins(placed)
    check_scan(placed, arguments.exclude, used)
    check_layers(floorplan, placed, settings, sizes)

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} of the targets missed")
        return 1
    print("check_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
