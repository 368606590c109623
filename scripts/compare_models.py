#!/usr/bin/env python3
# ----------------------------------------------------------------
# compare_models.py : two releases' timing models, arc by arc
# ----------------------------------------------------------------
"""Compares the model values that make handoff sampled for two releases
(work/compare_VIEW.txt): the same port, arc, edge, clock and table
point in both, and prints the largest change and where it lies. With
--liberty it also reads both models in full and prints, for each port
group, the largest change of setup, hold, clock-to-output and
port-to-port delay over every port at two points of every table, the
group's worst values in each model, and the clock tree paths. It fails
if the models have other ports or an arc that it cannot read."""

import argparse
import fnmatch
import re
import sys


# A sample is keyed by its arc and its place among that arc's table
# points, since an output's first load point is its own pin capacitance,
# which the ECO's wires may change.
def read_samples(path):
    samples, seen = {}, {}
    for line in open(path).read().splitlines()[1:]:
        words = line.split()
        if len(words) < 6 or words[5] == "-":
            continue
        arc = tuple(words[:4])
        seen[arc] = seen.get(arc, 0) + 1
        samples[arc + (seen[arc], words[4])] = float(words[5])
    return samples


def summary(args):
    first, second = read_samples(args.first), read_samples(args.second)
    first = {key[:5]: (value, key[5]) for key, value in first.items()}
    second = {key[:5]: (value, key[5]) for key, value in second.items()}
    shared = sorted(set(first) & set(second))
    if not shared:
        sys.exit(f"compare_models: FAIL, no sampled arc in both {args.first} and {args.second}")
    changes = sorted(((abs(second[key][0] - first[key][0]), key) for key in shared), reverse=True)
    largest, key = changes[0]
    changed = sum(1 for change, _ in changes if change >= 0.05)
    print(f"compare_models: {args.view} {len(shared)} sampled values in both models, {changed} changed "
          f"by 0.05 ps or more, largest {second[key][0] - first[key][0]:+.2f} ps "
          f"({key[0]} {key[1]} {key[2]} at {first[key][1]}), {len(set(first) ^ set(second))} in one model only")


# ----------------------------------------------------------------
# Liberty models
# ----------------------------------------------------------------
# Port groups by bus name, and the checks compared
GROUPS = [
    ("fw*_valid", ["fw*_valid"]),
    ("fw*_data", ["fw*_data"]),
    ("fw*_ready", ["fw*_ready"]),
    ("out_ready", ["out_ready"]),
    ("out_valid", ["out_valid"]),
    ("out_data", ["out_data"]),
    ("csr_*", ["csr_*"]),
    ("rst_n, reg_rst_n", ["rst_n", "reg_rst_n"]),
    ("scan_*", ["scan_*"]),
]
KINDS = {
    "setup_rising": "setup", "recovery_rising": "setup",
    "hold_rising": "hold", "removal_rising": "hold",
    "rising_edge": "clock to output",
    "combinational": "port to port",
    "max_clock_tree_path": "clock tree", "min_clock_tree_path": "clock tree",
}
COLUMNS = ["setup", "hold", "clock to output", "port to port"]
UNCOMPARED = {"min_pulse_width", "minimum_period"}
WORST = [
    ("setup, largest", "setup", None, max),
    ("hold, largest", "hold", None, max),
    ("output, latest", "clock to output", "late", max),
    ("output, earliest", "clock to output", "early", min),
    ("through, latest", "port to port", "late", max),
]

# Each table is read at two points, by interpolation, so that models
# whose writer chose other indices compare at the same slew and load:
# the least slews with no load beyond the pin's own, and 20 ps slews
# (a BUFx2 driver) with the 10 fF of the output port beyond it.
POINTS = {"first": (0.0, 0.0), "typical": (20.0, 10.0)}
SLEWS = {"related_pin_transition", "input_net_transition", "constrained_pin_transition"}
LOADS = {"total_output_net_capacitance"}


def interpolate(index, values, target):
    if len(index) == 1:
        return values[0]
    upper = next((at for at in range(1, len(index)) if index[at] >= target), len(index) - 1)
    lower = upper - 1
    share = (target - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def table_value(axes, rows, point, own):
    targets = [point[0] if variable in SLEWS else own + point[1] for variable, _ in axes]
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0], targets[0])
    column = [interpolate(axes[1][1], row, targets[1]) for row in rows]
    return interpolate(axes[0][1], column, targets[0])


def read_liberty(path):
    text = open(path).read()
    pins = set(re.findall(r'\bpin\("([^"]+)"\)', text))
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{([^}]*)\}", text):
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)", body))
        indices = {number: [float(value) for value in values.split(",")]
                   for number, values in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"', body)}
        templates[name] = [(variables[number], indices[number]) for number in sorted(variables)]
        for variable, _ in templates[name]:
            if variable not in SLEWS | LOADS:
                sys.exit(f"compare_models: FAIL, {path}: template {name} has {variable}, which has no rule")

    samples = {}
    parts = re.split(r'\bpin\("([^"]+)"\)\s*\{', text)
    for port, body in zip(parts[1::2], parts[2::2]):
        own = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", body)
        own = float(own.group(1)) if own else 0.0
        seen = {}
        for group in body.split("timing() {")[1:]:
            timing_type = re.search(r"timing_type\s*:\s*(\w+)", group).group(1)
            if timing_type in UNCOMPARED:
                continue
            if timing_type not in KINDS:
                sys.exit(f"compare_models: FAIL, {path}: {port} has timing type {timing_type}, which has no rule")
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            related = related.group(1) if related else port
            early = "early" if "sdf_cond" in group or timing_type.startswith("min_") else "late"
            for table, template, values in re.findall(
                    r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)\s*\{\s*values\(([^;]*)\);", group):
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
                arc = (port, KINDS[timing_type], related, early, table)
                seen[arc] = seen.get(arc, 0) + 1
                axes = templates.get(template, [])
                for choice, point in POINTS.items():
                    samples[arc + (seen[arc], choice)] = table_value(axes, rows, point, own)
    if not samples:
        sys.exit(f"compare_models: FAIL, {path} holds no timing arc")
    return pins, samples


def group_of(port):
    bus = re.sub(r"\[\d+\]$", "", port)
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(bus, pattern) for pattern in patterns):
            return name
    return None


def by_group(args):
    (first_pins, first), (second_pins, second) = read_liberty(args.liberty[0]), read_liberty(args.liberty[1])
    if first_pins != second_pins:
        sys.exit(f"compare_models: FAIL, the models have other ports: {' '.join(sorted(first_pins ^ second_pins))}")
    largest, counts, ports, single = {}, {}, {}, {}
    for key in set(first) | set(second):
        port, kind, related, early, table, _, choice = key
        group = group_of(port)
        if group is None:
            continue
        ports.setdefault(group, set()).add(port)
        if key not in first or key not in second:
            single[group] = single.get(group, 0) + 1
            continue
        counts[group] = counts.get(group, 0) + 1
        change = second[key] - first[key]
        edge = "rise" if table in ("rise_constraint", "cell_rise") else "fall"
        where = f"{port} {edge}" + (f" {early}" if kind == "clock to output" else "")
        current = largest.get((group, kind))
        if current is None or abs(change) > abs(current[0]):
            largest[(group, kind)] = (change, where)

    missing = [name for name, _ in GROUPS if name not in ports]
    if missing:
        sys.exit(f"compare_models: FAIL, no port of {', '.join(missing)} in {args.liberty[0]} or {args.liberty[1]}")

    print(f"compare_models: {args.view} largest change by port group, second less first, in ps, over every "
          f"port at 0 and 20 ps slew with 0 and 10 fF beyond the pin")
    width = 34
    print(f"  {'group':<18} {'ports':>5} {'values':>6}  " + "".join(f"{column:<{width}}" for column in COLUMNS)
          + "one model only")
    for name, _ in GROUPS:
        cells = []
        for column in COLUMNS:
            entry = largest.get((name, column))
            cells.append("-" if entry is None else f"{entry[0]:+7.2f} {entry[1]}")
        print(f"  {name:<18} {len(ports[name]):>5} {counts.get(name, 0):>6}  "
              + "".join(f"{cell:<{width}}" for cell in cells) + str(single.get(name, 0)))

    # Worst value of each group in each model, at the typical point
    groups = {port: group_of(port) for port in {key[0] for key in set(first) | set(second)}}
    print(f"compare_models: {args.view} worst value by port group, first and second, in ps, "
          f"at {POINTS['typical'][0]:g} ps slew with {POINTS['typical'][1]:g} fF beyond the pin")
    width = 20
    print(f"  {'group':<18} " + "".join(f"{column[0]:<{width}}" for column in WORST))
    for name, _ in GROUPS:
        cells = []
        for _, kind, early, pick in WORST:
            values = [[value for key, value in samples.items()
                       if key[6] == "typical" and key[1] == kind and early in (None, key[3]) and groups[key[0]] == name]
                      for samples in (first, second)]
            cells.append(" / ".join(f"{pick(found):.1f}" if found else "-" for found in values))
        print(f"  {name:<18} " + "".join(f"{cell:<{width}}" for cell in cells))

    for clock in ("clk", "reg_clk"):
        values = []
        for early in ("late", "early"):
            key = (clock, "clock tree", clock, early, "cell_rise", 1, "typical")
            if key in first and key in second:
                values.append(f"{early} {first[key]:.1f} to {second[key]:.1f}")
        if values:
            print(f"compare_models: {args.view} {clock} clock tree path at a {POINTS['typical'][0]:g} ps "
                  f"slew, rising, first to second: {', '.join(values)} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--liberty", nargs=2, metavar=("FIRST_LIB", "SECOND_LIB"))
    args = parser.parse_args()

    summary(args)
    if args.liberty:
        by_group(args)


if __name__ == "__main__":
    main()
