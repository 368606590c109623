#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_clock_branches.py : leaf nets with room for a fix
# ----------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"check_clock_branches: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------
# Routed length of the leaf nets by layer
# ----------------------------------------------------------------
def leaf_lengths(def_path, nets):
    lengths = defaultdict(lambda: defaultdict(float))
    units = 1000.0
    in_nets = False
    current = None
    text = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                stripped = line.strip()
                if current is None and stripped.startswith("- "):
                    name = plain(stripped.split()[1])
                    current = name if name in nets else ""
                    text = []
                if current:
                    text.append(stripped)
                if current is not None and stripped.endswith(";"):
                    if current:
                        measure(" ".join(text), lengths[current], units)
                    current = None
    return lengths


def measure(statement, by_layer, units):
    for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        part = re.sub(r"RECT \( [-\d ]+\)", "", part)
        words = part.split()
        layer = words[0]
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", part)
        previous = None
        for x, y in points:
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            by_layer[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
            previous = point


def set_rc_caps(path):
    caps = {}
    for line in open(path):
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+).*-capacitance\s+(\S+)", line)
        if match:
            caps[match.group(1)] = float(match.group(2))
    return caps


# ----------------------------------------------------------------
# Parasitics with the added load
# ----------------------------------------------------------------
def add_load(args):
    leaves = {}
    for line in open(args.leaves):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "net":
            continue
        leaves[plain(fields[0])] = plain(fields[1])
    if not leaves:
        fail(f"no leaf net in {args.leaves}")

    lengths = leaf_lengths(args.def_path, set(leaves))
    unrouted = sorted(set(leaves) - set(lengths))
    if unrouted:
        fail(f"{len(unrouted)} leaf nets have no routing in the DEF, e.g. {unrouted[0]}")
    by_layer = defaultdict(float)
    for net in lengths.values():
        for layer, length in net.items():
            by_layer[layer] += length
    routed = sum(by_layer.values())

    # First pass: the leaf nets' capacitance in the sign-off parasitics
    wanted_instances = {pin.rsplit("/", 1)[0] for pin in leaves.values()}
    keys = {}
    net_keys = {}
    totals = {}
    scale = 1e3
    with open(args.spef) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                name = plain(name.strip())
                if name in leaves:
                    net_keys[key] = name
                if name in wanted_instances:
                    keys[name] = key
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = net_keys.get(key, plain(key) if plain(key) in leaves else None)
                if name:
                    totals[name] = float(total) * scale
    missing = sorted(set(leaves) - set(totals))
    if missing:
        fail(f"{len(missing)} leaf nets have no parasitics, e.g. {missing[0]}")

    measured = sum(totals.values()) / routed
    main_layer = max(by_layer, key=by_layer.get)
    rc_caps = set_rc_caps(args.set_rc)
    if main_layer not in rc_caps:
        fail(f"no capacitance for {main_layer} in {args.set_rc}")
    per_um = max(measured, rc_caps[main_layer])
    added = args.pin_cap + args.wire * per_um

    shares = "  ".join(f"{layer} {100 * length / routed:.0f}%" for layer, length in sorted(by_layer.items()))
    print(f"check_clock_branches: {len(leaves)} leaf nets, {routed:.0f} um routed ({shares})")
    print(f"check_clock_branches: sign-off parasitics {measured:.3f} fF/um on the leaves, "
          f"setRC {rc_caps[main_layer]:.3f} fF/um on {main_layer}; {per_um:.3f} fF/um taken")
    print(f"check_clock_branches: {args.pin_cap:.3f} fF pin + {args.wire:g} um x {per_um:.3f} fF/um "
          f"= {added:.3f} fF added at the worst clock pin of each leaf")

    # Second pass: the same file with that load on every leaf
    nodes = {}
    for net, pin in leaves.items():
        instance, terminal = pin.rsplit("/", 1)
        if instance not in keys:
            fail(f"instance {instance} is not in the parasitics' name map")
        nodes[net] = f"{keys[instance]}:{terminal}"
    added_unit = added / scale
    changed = 0
    with open(args.spef) as source, open(args.out, "w") as target:
        current = None
        last_index = 0
        in_caps = False
        for line in source:
            if line.startswith("*D_NET"):
                words = line.split()
                name = net_keys.get(words[1], plain(words[1]) if plain(words[1]) in leaves else None)
                current = name
                if name:
                    words[2] = f"{float(words[2]) + added_unit:.6g}"
                    line = " ".join(words) + "\n"
            elif current and line.startswith("*CAP"):
                in_caps = True
                last_index = 0
            elif current and in_caps and (line.startswith("*RES") or line.startswith("*END")):
                target.write(f"{last_index + 1} {nodes[current]} {added_unit:.6g}\n")
                changed += 1
                in_caps = False
                current = None
            elif current and in_caps and line.strip():
                last_index = int(line.split()[0])
            target.write(line)
    if changed != len(leaves):
        fail(f"load added to {changed} of {len(leaves)} leaf nets")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    load = commands.add_parser("add-load")
    load.add_argument("--spef", required=True)
    load.add_argument("--def", dest="def_path", required=True)
    load.add_argument("--leaves", required=True, help="net and worst clock pin of each leaf")
    load.add_argument("--pin-cap", type=float, required=True, help="fF")
    load.add_argument("--wire", type=float, required=True, help="um")
    load.add_argument("--set-rc", required=True)
    load.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "add-load":
        add_load(args)


if __name__ == "__main__":
    main()
