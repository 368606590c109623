#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_spares.py : spare cell groups of a routed layout
# ----------------------------------------------------------------
import argparse
import collections
import math
import re
import sys

# ----------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------
# A spare may be any size of its master's function (INVx2 for INVx1), in
# the listed threshold flavour.
ROLES = {
    "inv0":  "INVx1_ASAP7_75t_L",
    "inv1":  "INVx1_ASAP7_75t_L",
    "buf0":  "BUFx4_ASAP7_75t_L",
    "nand0": "NAND2xp5_ASAP7_75t_L",
    "nor0":  "NOR2xp33_ASAP7_75t_L",
    "ao21":  "AO21x1_ASAP7_75t_L",
    "oa21":  "OA21x2_ASAP7_75t_L",
    "aoi22": "AOI22xp5_ASAP7_75t_L",
    "oai22": "OAI22xp5_ASAP7_75t_L",
    "xor0":  "XOR2xp5_ASAP7_75t_L",
    "ao22":  "AO22x1_ASAP7_75t_L",
    "dff0":  "SDFHx1_ASAP7_75t_L",
    "dff1":  "SDFHx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
    "tielo": "TIELOx1_ASAP7_75t_L",
}
CLOCK_GATE_ROLES = {
    "icg0":  "ICGx1_ASAP7_75t_L",
}
TIES = {
    "tielo": ("lo", "L"),
    "tiehi": ("hi", "H"),
}
LOW_ONLY_PINS = {
    "SDFH": {"CLK", "D", "SI", "SE"},
    "ICG":  {"CLK", "ENA", "SE"},
}
FLIP_FLOP = "SDFH"

# A channel between stacked macros holds a write-data group (w) and a
# control group (a) for each macro of the stack, 0 the inner and 1 the
# outer one. Each stands within 2 um of the span of the pins it serves.
CHANNEL_GROUP = r"b[0-3][aw]"
STACKED_CHANNEL_GROUP = r"b[0-3][aw][01]"
STACK_LEVELS = {"0": "lo", "1": "hi"}
STACK_SLACK_UM = 2.0
REGIONS = {"g": "grid", "w": "west", "e": "east", "b": "channel"}
TABLE_COLUMNS = ["group", "region", "bank", "x0_um", "y0_um", "x1_um", "y1_um", "cells", "clock_gate"]

PHYSICAL = re.compile(r"(FILLER|FILLCELL|DECAP|TAPCELL|ENDCAP)")
PHYSICAL_CLASSES = ("ENDCAP", "CORE WELLTAP", "CORE SPACER")
CHANNEL_MACRO = "fakeram_256x128"
SCAN_PORT = re.compile(r"scan_(in|out)\b")
REPORTED_PER_KIND = 12


class GroupNames:
    def __init__(self, stacked=False):
        self.group = rf"g\d\d_\d\d|[we]\d\d|{STACKED_CHANNEL_GROUP if stacked else CHANNEL_GROUP}"
        self.spare = re.compile(rf"spare_({self.group})_(\w+)$")
        self.tie = re.compile(rf"spare_({self.group})_(lo|hi)$")


def base_function(master):
    """Master name without its drive strength, e.g. NAND2 of NAND2xp5_ASAP7_75t_L."""
    match = re.match(r"(.+?)x(p?\d+\w*?)_(ASAP7_75t_\w+)$", master)
    return (match.group(1), match.group(3)) if match else (master, None)


def role_fits(role_master, master):
    return base_function(role_master) == base_function(master)


def microns(value, units):
    return value / units


# ----------------------------------------------------------------
# Readers
# ----------------------------------------------------------------
def read_lef(paths):
    """Class, size and signal pin directions of every cell."""
    cells = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                cells[macro] = {"class": "", "size": None, "inputs": set(), "outputs": set(), "heights": {}}
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS":
                cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                direction = use = None
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "RECT" and cells[macro]["class"] == "BLOCK":
                cells[macro]["heights"].setdefault(pin, (float(words[2]) + float(words[4])) / 2)
            elif words[0] == "END" and pin and words[1:2] == [pin]:
                if use in ("POWER", "GROUND"):
                    cells[macro]["heights"].pop(pin, None)
                else:
                    if direction == "INPUT":
                        cells[macro]["inputs"].add(pin)
                    elif direction == "OUTPUT":
                        cells[macro]["outputs"].add(pin)
                pin = None
            elif words[0] == "END" and words[1:2] == [macro]:
                macro = None
    return cells


class Layout:
    """Units, components and net connections of a DEF."""

    def __init__(self, path):
        self.units = None
        self.components = {}
        self.nets = {}
        self.declared = {}
        self.ended = set()
        self.unparsed = []
        section = None
        statement = ""
        net = None
        connections = None
        for line in open(path):
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                elif words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
                    section = words[0]
                    self.declared[section] = int(words[1])
                continue
            if stripped.startswith("END ") and stripped.split()[1:2] == [section]:
                self.ended.add(section)
                section = None
                continue

            # Components, one statement at a time
            if section == "COMPONENTS":
                if stripped.startswith("-"):
                    statement = stripped
                elif statement:
                    statement += " " + stripped
                if statement.endswith(";"):
                    self.read_component(statement)
                    statement = ""
                continue

            # Net connections stand ahead of the first option or the end
            if stripped.startswith("- "):
                net = stripped.split(None, 2)[1]
                connections = []
                self.nets[net] = connections
                stripped = stripped[2 + len(net):]
            elif connections is None:
                continue
            end = re.search(r"(?:^|\s)[+;]", stripped)
            connections += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped[:end.start()] if end else stripped)
            if end:
                connections = None

    def read_component(self, text):
        match = re.match(r"- (\S+) (\S+)(.*?)(?:\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+))?[^()]*;$", text)
        if not match:
            self.unparsed.append(text)
            return
        name, master = match.group(1), match.group(2)
        if match.group(4):
            self.components[name] = (master, int(match.group(5)), int(match.group(6)), match.group(7))
        else:
            self.components[name] = (master, None, None, None)


def read_used(path):
    """Spares that a fix made functional: name, role and group on each line."""
    used = {}
    problems = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        where = f"{path} line {number}"
        if len(fields) < 3:
            raise ValueError(f"{where}: cannot read {line.strip()!r}, expected spare, role and group")
        name, role, group = (f.strip() for f in fields[:3])
        if name in used:
            problems.append(f"{where}: {name} listed twice")
        used[name] = (group, role)
    if not used:
        raise ValueError(f"{path} lists no spare")
    return used, problems


def read_table(path, names):
    groups = {}
    problems = []
    header = None
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            missing = [c for c in TABLE_COLUMNS if c not in header]
            if missing:
                raise ValueError(f"{path}: header lacks {', '.join(missing)}")
            continue
        row = dict(zip(header, (f.strip() for f in fields)))
        where = f"{path} line {number}"
        try:
            group = row["group"]
            if len(fields) != len(header) or not re.fullmatch(names.group, group):
                raise ValueError
            region = REGIONS[group[0]]
            bank = int(group[1]) if region == "channel" else None
            box = [float(row[c]) for c in ("x0_um", "y0_um", "x1_um", "y1_um")]
            cells = int(row["cells"])
            clock_gate = int(row["clock_gate"])
        except (KeyError, ValueError):
            raise ValueError(f"{where}: cannot read {line.strip()!r}")
        if group in groups:
            problems.append(f"{where}: group {group} listed twice")
        if row["region"] != region or row["bank"] != ("-" if bank is None else str(bank)):
            problems.append(f"{where}: group {group} listed as region {row['region']}, bank {row['bank']}")
        if clock_gate not in (0, 1) or cells != len(ROLES) + clock_gate * len(CLOCK_GATE_ROLES):
            problems.append(f"{where}: group {group} listed with {cells} cells and clock_gate {clock_gate}")
        groups[group] = {"region": region, "bank": bank, "box": box, "cells": cells, "clock_gate": clock_gate}
    if header is None:
        raise ValueError(f"{path} is empty")
    return groups, problems


# ----------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------
def placed_box(component, cells, units):
    master, x, y, orientation = component
    width, height = (round(size * units) for size in cells[master]["size"])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def box_distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


class BoxIndex:
    """Nearest box to a point, by tiles searched in widening rings."""

    def __init__(self, boxes, tile):
        self.tile = tile
        self.tiles = collections.defaultdict(list)
        for name, box in boxes.items():
            for i in range(int(box[0] // tile), int(box[2] // tile) + 1):
                for j in range(int(box[1] // tile), int(box[3] // tile) + 1):
                    self.tiles[(i, j)].append((name, box))
        self.span = max(max(i for i, _j in self.tiles) - min(i for i, _j in self.tiles),
                        max(j for _i, j in self.tiles) - min(j for _i, j in self.tiles)) + 2

    def nearest(self, x, y):
        i0, j0 = int(x // self.tile), int(y // self.tile)
        best = (math.inf, None)
        for ring in range(0, self.span + abs(i0) + abs(j0) + 1):
            for i in range(i0 - ring, i0 + ring + 1):
                for j in range(j0 - ring, j0 + ring + 1):
                    if max(abs(i - i0), abs(j - j0)) != ring:
                        continue
                    for name, box in self.tiles.get((i, j), ()):
                        distance = box_distance(x, y, box)
                        if distance < best[0]:
                            best = (distance, name)
            if best[0] <= ring * self.tile:
                break
        return best


def find_channels(layout, cells, macro, stacked=False, stack_gap=0.0):
    """Gap between the two facing macros of each bank pair, in microns. A
    stack of macros stack_gap microns apart counts as one column."""
    macros = sorted((placed_box(c, cells, layout.units), name) for name, c in layout.components.items()
                    if c[0] == macro and c[1] is not None)
    if stacked:
        columns = []
        for box, name in sorted(macros, key=lambda item: (item[0][0], item[0][2], item[0][1])):
            last = columns[-1] if columns else None
            if last and last[0][0] == box[0] and last[0][2] == box[2] \
                    and box[1] - last[0][3] == round(stack_gap * layout.units):
                last[0][3] = box[3]
                last[2].append(name)
            else:
                columns.append([list(box), name, [name]])
        macros = sorted((tuple(box), name) for box, name, _members in columns)
        members = {name: stack for _box, name, stack in columns}
    rows = collections.defaultdict(list)
    for box, name in macros:
        rows[(box[1], box[3])].append((box, name))
    channels = []
    for row in rows.values():
        row.sort()
        while len(row) > 1:
            gaps = [(row[k + 1][0][0] - row[k][0][2], k) for k in range(len(row) - 1)]
            _gap, k = min(gaps)
            (left, left_name), (right, right_name) = row[k], row[k + 1]
            bank = re.search(r"bank_?(\d+)", left_name)
            channels.append({
                "bank": int(bank.group(1)) if bank else None,
                "box": [microns(v, layout.units) for v in (left[2], max(left[1], right[1]),
                                                           right[0], min(left[3], right[3]))],
                "macros": (left_name, right_name),
            })
            if stacked:
                channels[-1]["stacks"] = (members[left_name], members[right_name])
            del row[k:k + 2]
    return sorted(channels, key=lambda c: (c["bank"] is None, c["bank"] or 0, c["box"]))


# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------
class Findings:
    def __init__(self):
        self.kinds = collections.OrderedDict()

    def add(self, kind, message):
        self.kinds.setdefault(kind, []).append(message)

    def report(self):
        for kind, messages in self.kinds.items():
            for message in messages[:REPORTED_PER_KIND]:
                print(f"FAIL  {kind}: {message}")
            if len(messages) > REPORTED_PER_KIND:
                print(f"FAIL  {kind}: {len(messages) - REPORTED_PER_KIND} more like these")


def plain(name):
    return name.replace("\\", "")


def check_connections(layout, cells, spares, used, findings, names):
    pin_nets = collections.defaultdict(dict)
    for net, connections in layout.nets.items():
        for owner, pin in connections:
            if owner in spares:
                pin_nets[owner][pin] = net

    # Scan flip-flops of the design, their chain nets and scan enable nets
    scan_pins = collections.defaultdict(list)
    enable_nets = set()
    for net, connections in layout.nets.items():
        for owner, pin in connections:
            if owner == "PIN":
                if SCAN_PORT.match(pin):
                    scan_pins[net].append(f"port {pin}")
                continue
            if owner in spares and (owner not in used or names.tie.match(net)):
                continue
            master = layout.components.get(owner, (None,))[0]
            if master in cells and "SI" in cells[master]["inputs"]:
                scan_pins[net].append(f"{plain(owner)} {pin}")
                if pin == "SE":
                    enable_nets.add(net)

    for name, (group, role) in sorted(spares.items()):
        if name in used:
            continue
        master = layout.components[name][0]
        base = base_function(master)[0]
        inputs, outputs = cells[master]["inputs"], cells[master]["outputs"]
        tie_nets = {f"spare_{group}_lo": "lo", f"spare_{group}_hi": "hi"}
        nets = pin_nets[name]

        if role in TIES:
            level, pin = TIES[role]
            if nets.get(pin) != f"spare_{group}_{level}":
                findings.add("tie net", f"{name} {pin} is on {nets.get(pin) or 'no net'}, not spare_{group}_{level}")
            continue

        # Spare flip-flop stitched into a chain
        accounted = set()
        if base == FLIP_FLOP:
            evidence = []
            for pin in ("SI", "QN"):
                net = nets.get(pin)
                if net in scan_pins:
                    accounted.add(pin)
                    evidence.append(f"{pin} on {plain(net)} with {', '.join(scan_pins[net][:2])}")
            if nets.get("SE") in enable_nets:
                accounted.add("SE")
                evidence.append(f"SE on scan enable net {plain(nets['SE'])}")
            if evidence:
                clock = nets.get("CLK")
                if clock not in tie_nets:
                    accounted.add("CLK")
                    evidence.append(f"CLK on {plain(clock) if clock else 'no net'}")
                findings.add("scan chain", f"{name}: " + "; ".join(evidence))

        for pin in sorted(inputs - accounted):
            net = nets.get(pin)
            if net is None:
                findings.add("floating input", f"{name} {pin} is on no net")
            elif net not in tie_nets:
                findings.add("untied input", f"{name} {pin} is on {plain(net)}, not on spare_{group}_lo or _hi")
            elif tie_nets[net] == "hi" and pin in LOW_ONLY_PINS.get(base, ()):
                findings.add("untied input", f"{name} {pin} is on spare_{group}_hi, must be on spare_{group}_lo")

        for pin in sorted(outputs - accounted):
            net = nets.get(pin)
            if net is None:
                continue
            others = [f"{plain(o)} {p}" for o, p in layout.nets[net] if (o, p) != (name, pin)]
            if others:
                findings.add("loaded output", f"{name} {pin} is on {plain(net)} with {len(others)} other pins "
                                              f"({', '.join(others[:3])})")

    # Tie nets reach only their own group
    for net, connections in layout.nets.items():
        match = names.tie.match(net)
        if not match:
            continue
        group, level = match.groups()
        strangers = [f"{plain(o)} {p}" for o, p in connections if spares.get(o, (None,))[0] != group]
        if strangers:
            findings.add("tie net", f"{net} reaches {len(strangers)} pins outside group {group} "
                                    f"({', '.join(strangers[:3])})")
        driver = (f"spare_{group}_tie{level}", TIES[f"tie{level}"][1])
        if driver not in connections:
            findings.add("tie net", f"{net} is not driven by {driver[0]} {driver[1]}")


def check_groups(layout, cells, spares, table, channels, findings, macro, stacked=False):
    members = collections.defaultdict(dict)
    for name, (group, role) in spares.items():
        members[group][role] = name

    for group, row in sorted(table.items()):
        needed = dict(ROLES, **(CLOCK_GATE_ROLES if row["clock_gate"] else {}))
        if group not in members:
            findings.add("missing group", f"{group} ({row['region']}) has no cells in the layout")
            continue
        absent = [role for role in needed if role not in members[group]]
        if absent:
            findings.add("missing group", f"{group} has {len(members[group])} of {len(needed)} cells, "
                                          f"no {', '.join(absent)}")
        extra = [role for role in members[group] if role not in needed]
        if extra:
            findings.add("group table", f"{group} holds {', '.join(extra)}, which its table row does not list")
    for group in sorted(set(members) - set(table)):
        findings.add("group table", f"{group} ({len(members[group])} cells) is not in the group table")

    # Group boxes from the placed cells
    boxes = {}
    for group, roles in members.items():
        parts = [placed_box(layout.components[name], cells, layout.units) for name in roles.values()]
        boxes[group] = [microns(v, layout.units) for v in (min(p[0] for p in parts), min(p[1] for p in parts),
                                                           max(p[2] for p in parts), max(p[3] for p in parts))]

    # Two groups in every pin channel, four between stacks
    needed = 4 if stacked else 2
    if len(channels) != 4:
        kind = "stacks" if stacked else "pairs"
        findings.add("pin channel", f"found {len(channels)} pin channels between {macro} {kind}, expected 4")
    for channel in channels:
        x0, y0, x1, y1 = channel["box"]
        inside = sorted(g for g, b in boxes.items()
                        if x0 <= (b[0] + b[2]) / 2 <= x1 and y0 <= (b[1] + b[3]) / 2 <= y1)
        channel["groups"] = inside
        if len(inside) < needed:
            plural = "s" * (len(inside) != 1)
            findings.add("pin channel", f"bank {channel['bank']} channel (x {x0:.2f} to {x1:.2f} um, "
                                        f"y {y0:.2f} to {y1:.2f} um) holds {len(inside)} group{plural} "
                                        f"({', '.join(inside) or 'none'}), needs {needed}")
        if stacked:
            check_stacked_channel(layout, cells, channel, boxes, findings)
        for group in inside:
            if channel["bank"] is not None and table.get(group, {}).get("bank") not in (None, channel["bank"]):
                findings.add("group table", f"{group} is listed in bank {table[group]['bank']} "
                                            f"but stands in bank {channel['bank']}'s channel")
    for group, row in sorted(table.items()):
        if row["region"] == "channel" and group in boxes \
                and not any(group in c["groups"] for c in channels):
            findings.add("group table", f"{group} is listed in a pin channel but stands in none")
    return members, boxes


def pin_span(layout, cells, name, pins):
    """Lowest and highest centre in microns of the named pins of a placed
    macro that is not turned."""
    master, _x, y, orientation = layout.components[name]
    height = cells[master]["size"][1]
    base = microns(y, layout.units)
    heights = [base + (offset if orientation in ("N", "FN") else height - offset)
               for pin, offset in cells[master]["heights"].items() if pin in pins]
    return (min(heights), max(heights)) if heights else None


def check_stacked_channel(layout, cells, channel, boxes, findings):
    """Groups b<bank>w0 and b<bank>a0 beside the inner macro's write-data and
    control pins, w1 and a1 beside the outer macro's."""
    bank = channel["bank"]
    expected = {f"b{bank}{kind}{level}" for kind in "wa" for level in STACK_LEVELS}
    inside = set(channel["groups"])
    if inside != expected:
        findings.add("pin channel", f"bank {bank} channel holds {' '.join(sorted(inside)) or 'no group'}, "
                                    f"expected {' '.join(sorted(expected))}")
    by_level = {}
    for stack in channel["stacks"]:
        for name in stack:
            level = re.search(r"u_macro_(lo|hi)$", plain(name))
            if level:
                by_level.setdefault(level.group(1), name)
    for group in sorted(expected & inside):
        kind, level = group[2], group[3]
        name = by_level.get(STACK_LEVELS[level])
        if name is None:
            findings.add("pin channel", f"bank {bank} channel has no u_macro_{STACK_LEVELS[level]} for {group}")
            continue
        master = layout.components[name][0]
        pins = {pin for pin in cells[master]["inputs"] if pin.startswith("wd_in") == (kind == "w")}
        span = pin_span(layout, cells, name, pins)
        centre = (boxes[group][1] + boxes[group][3]) / 2
        if span is None:
            findings.add("input", f"no {'write-data' if kind == 'w' else 'control'} pins of {master} in the LEF")
        elif not span[0] - STACK_SLACK_UM <= centre <= span[1] + STACK_SLACK_UM:
            findings.add("pin channel", f"{group} at y {centre:.2f} um is not beside the "
                                        f"{'write-data' if kind == 'w' else 'control'} pins of {plain(name)} "
                                        f"(y {span[0]:.2f} to {span[1]:.2f} um)")


def check_reach(layout, cells, spares, boxes, reach, findings):
    functional = []
    for name, component in layout.components.items():
        master = component[0]
        if name in spares or PHYSICAL.match(master) or cells[master]["class"].startswith(PHYSICAL_CLASSES) \
                or not cells[master]["class"].startswith("CORE"):
            continue
        left, bottom, right, top = placed_box(component, cells, layout.units)
        functional.append((name, master, microns((left + right) / 2, layout.units),
                           microns((bottom + top) / 2, layout.units)))
    if not functional:
        findings.add("input", "the layout holds no functional cells")
        return None
    if not boxes:
        findings.add("beyond reach", f"no spare group for {len(functional)} functional cells")
        return None

    index = BoxIndex(boxes, 10.0)
    distances = []
    for name, master, x, y in functional:
        distance, group = index.nearest(x, y)
        distances.append((distance, name, master, x, y, group))
    distances.sort(reverse=True)
    for distance, name, master, x, y, group in distances:
        if distance <= reach:
            break
        findings.add("beyond reach", f"{plain(name)} ({master}) at ({x:.2f}, {y:.2f}) um is {distance:.2f} um "
                              f"from the nearest group {group}, reach {reach:g} um")

    # Histogram
    edges = list(range(0, int(math.ceil(reach)), 2)) + [reach, math.inf]
    counts = [0] * (len(edges) - 1)
    for distance, *_rest in distances:
        counts[next(k for k in range(len(counts)) if distance <= edges[k + 1])] += 1
    print(f"\ndistance from {len(distances)} functional cells to the nearest group")
    width = max(counts)
    for k, count in enumerate(counts):
        label = f"{edges[k]:g} to {edges[k + 1]:g} um" if edges[k + 1] != math.inf else f"over {edges[k]:g} um"
        print(f"  {label:14} {count:7d}  {'#' * round(40 * count / width)}")
    farthest = distances[0]
    print(f"  farthest       {farthest[0]:7.2f} um  {plain(farthest[1])} ({farthest[2]}), "
          f"nearest group {farthest[5]}")
    return farthest


# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------
def print_used(layout, used):
    print(f"\nspares used as functional cells: {len(used)}")
    roles = collections.Counter(role for _group, role in used.values())
    print("  by role   " + "  ".join(f"{role} {count}" for role, count in sorted(roles.items())))
    groups = collections.Counter(group for group, _role in used.values())
    print("  by group  " + "  ".join(f"{group} {count}" for group, count in sorted(groups.items())))
    for name, (group, role) in sorted(used.items()):
        print(f"  {name:28} {layout.components[name][0]:28} {role:6} {group}")


def print_counts(layout, spares, table, members, channels):
    masters = collections.Counter(layout.components[name][0] for name in spares)
    print("spares by master")
    for master, count in sorted(masters.items()):
        print(f"  {master:28} {count:6d}")

    print("\nspares by region")
    print(f"  {'region':10} {'groups':>6} {'cells':>6} {'clock gates':>12}")
    regions = collections.OrderedDict((region, [0, 0, 0]) for region in REGIONS.values())
    for group, roles in members.items():
        region = regions.setdefault(table.get(group, {}).get("region", "unlisted"), [0, 0, 0])
        region[0] += 1
        region[1] += len(roles)
        region[2] += sum(1 for role in roles if role in CLOCK_GATE_ROLES)
    for region, (groups, count, gates) in regions.items():
        print(f"  {region:10} {groups:6d} {count:6d} {gates:12d}")
    print(f"  {'total':10} {len(members):6d} {len(spares):6d} "
          f"{sum(gates for _g, _c, gates in regions.values()):12d}")

    print("\nspares by group")
    names = sorted(members)
    for start in range(0, len(names), 8):
        print("  " + "  ".join(f"{group:6} {len(members[group]):2d}" for group in names[start:start + 8]))

    print("\npin channels")
    for channel in channels:
        x0, y0, x1, y1 = channel["box"]
        print(f"  bank {channel['bank']}  x {x0:7.2f} to {x1:7.2f} um  y {y0:7.2f} to {y1:7.2f} um  "
              f"groups {' '.join(channel['groups']) or 'none'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--groups", required=True, help="group table of the spare step (TSV)")
    parser.add_argument("--reach", type=float, default=11.0, help="um from every functional cell to a group")
    parser.add_argument("--used", help="spares that a fix made functional (spare, role, group per line)")
    parser.add_argument("--macro", default=CHANNEL_MACRO, help="master of the macros that bound the pin channels")
    parser.add_argument("--stacks", action="store_true",
                        help="the channels lie between stacks of two macros, with four groups each")
    parser.add_argument("--stack-gap", type=float, default=0.0, metavar="UM",
                        help="space between the two macros of a stack (default 0, abutting)")
    arguments = parser.parse_args()
    names = GroupNames(arguments.stacks)

    findings = Findings()
    try:
        cells = read_lef(arguments.lef)
        table, problems = read_table(arguments.groups, names)
        layout = Layout(arguments.layout)
        listed, used_problems = read_used(arguments.used) if arguments.used else ({}, [])
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  input: {error}")
        print("check_spares: FAIL, inputs unreadable")
        return 1
    for problem in problems:
        findings.add("group table", problem)
    for problem in used_problems:
        findings.add("used list", problem)

    # Inputs complete
    if layout.units is None:
        findings.add("input", f"{arguments.layout} gives no distance units")
    for section in ("COMPONENTS", "NETS"):
        read = len(layout.components) + len(layout.unparsed) if section == "COMPONENTS" else len(layout.nets)
        if section not in layout.declared or section not in layout.ended:
            findings.add("input", f"{arguments.layout} has no complete {section} section")
        elif read != layout.declared[section]:
            findings.add("input", f"{arguments.layout}: {read} of {layout.declared[section]} {section} read")
    for text in layout.unparsed[:3]:
        findings.add("input", f"unparsed component {text[:80]}")
    unknown = collections.Counter(c[0] for c in layout.components.values()
                                  if c[0] not in cells or cells[c[0]]["size"] is None)
    if unknown:
        findings.add("input", f"no LEF cell or size for {len(unknown)} masters of {sum(unknown.values())} "
                              f"components ({', '.join(sorted(unknown)[:3])})")
    unplaced = [name for name, c in layout.components.items() if c[1] is None]
    if unplaced:
        findings.add("input", f"{len(unplaced)} components are not placed, {plain(unplaced[0])} first")
    if not table:
        findings.add("input", f"{arguments.groups} lists no group")
    if findings.kinds.get("input"):
        findings.report()
        print("check_spares: FAIL, the check cannot run on these inputs")
        return 1

    # Spares by name, each of a known group and role
    spares = {}
    roles = dict(ROLES, **CLOCK_GATE_ROLES)
    for name, (master, *_place) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = names.spare.match(name)
        if not match or match.group(2) not in roles:
            findings.add("spare name", f"{name} ({master}) fits no group and role")
            continue
        if not role_fits(roles[match.group(2)], master):
            base, flavour = base_function(roles[match.group(2)])
            findings.add("spare master", f"{name} is {master}, expected {base}*_{flavour}")
        spares[name] = match.groups()

    # Spares of the used list, each under its own name, role and group
    used = {}
    for name, (group, role) in sorted(listed.items()):
        if name not in spares:
            kind = "a spare of unknown group or role" if name.startswith("spare_") and name in layout.components \
                else "not a spare instance of the layout"
            findings.add("used list", f"{name} is {kind}")
        elif spares[name] != (group, role):
            findings.add("used list", f"{name} is listed as role {role} of group {group}, "
                                      f"its name gives role {spares[name][1]} of group {spares[name][0]}")
        else:
            used[name] = spares[name]

    channels = find_channels(layout, cells, arguments.macro, arguments.stacks, arguments.stack_gap)
    members, boxes = check_groups(layout, cells, spares, table, channels, findings, arguments.macro, arguments.stacks)
    print_counts(layout, spares, table, members, channels)
    if arguments.used:
        print_used(layout, used)
    check_connections(layout, cells, spares, used, findings, names)
    farthest = check_reach(layout, cells, spares, boxes, arguments.reach, findings)

    print()
    if findings.kinds:
        findings.report()
        total = sum(len(messages) for messages in findings.kinds.values())
        print(f"check_spares: FAIL, {total} finding{'s' * (total != 1)} ({', '.join(findings.kinds)})")
        return 1
    in_use = f", {len(used)} of them used as functional cells" if arguments.used else ""
    print(f"check_spares: PASS, {len(spares)} spares in {len(members)} groups{in_use}, "
          f"farthest functional cell {farthest[0]:.2f} um ({plain(farthest[1])})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
