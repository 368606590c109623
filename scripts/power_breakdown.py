#!/usr/bin/env python3
# ----------------------------------------------------------------
# power_breakdown.py : cells, area and power at TT by class
# ----------------------------------------------------------------
import argparse
import glob
import gzip
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TREE_MASTERS = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_PORTS = ("clk", "reg_clk")
SRAM_MACRO = "fakeram_256x128"

ROWS = [
    ("clock_tree_ungated",    "Clock tree, ungated"),
    ("clock_tree_gated",      "Clock tree, behind gates"),
    ("clock_tree_reg_clk",    "Clock tree, reg_clk"),
    ("clock_gates",           "Clock gates"),
    ("clock_pins_ungated",    "Clock pins, ungated registers"),
    ("clock_pins_gated",      "Clock pins, gated registers"),
    ("clock_pins_reg_clk",    "Clock pins, reg_clk registers"),
    ("clock_pins_sram",       "Clock pins, SRAMs"),
    ("registers_ungated",     "Registers, ungated"),
    ("registers_gated",       "Registers, behind gates"),
    ("registers_reg_clk",     "Registers, reg_clk"),
    ("combinational",         "Combinational logic"),
    ("hold_port_input",       "Hold cells, port input"),
    ("hold_scan_link",        "Hold cells, scan link"),
    ("hold_sram_input",       "Hold cells, SRAM input"),
    ("hold_other",            "Hold cells, other"),
    ("hold",                  "Hold cells, unclassified"),
    ("spares",                "Spares"),
    ("physical",              "Fill, decap and tap"),
]


def fail(message):
    print(f"power_breakdown: FAIL, {message}")
    sys.exit(1)


# ----------------------------------------------------------------
# Readers
# ----------------------------------------------------------------
def read_instances(path):
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected columns in {path}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number} has {len(fields)} fields")
            name, master = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            cells[name] = (master, internal, switching, leakage, total)
    return cells


def lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                areas[macro] = float(words[1]) * float(words[3])
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return areas


def liberty_pin_caps(paths, wanted):
    """Pin capacitance in fF of the wanted cells, from Liberty files."""
    caps = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        scale = 1.0
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = -1
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                unit = re.match(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
                if unit:
                    scale = float(unit.group(1)) * {"ff": 1.0, "pf": 1e3}[unit.group(2).lower()]
                opened = re.match(r"(cell|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text)
                if opened and opened.group(1) == "cell":
                    cell = opened.group(2) if opened.group(2) in wanted else None
                    cell_depth = depth
                elif opened and cell:
                    pin = opened.group(2)
                    pin_depth = depth
                elif cell and pin and depth == pin_depth + 1:
                    value = re.match(r"capacitance\s*:\s*([\d.eE+-]+)", text)
                    if value:
                        caps[(cell, pin)] = float(value.group(1)) * scale
                depth += text.count("{") - text.count("}")
                if pin and depth <= pin_depth:
                    pin = None
                if cell and depth <= cell_depth:
                    cell = None
    return caps


def read_netlist(path):
    """Instances with their pin connections, and the nets driven by ports."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for match in statement.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, net in connection.findall(pins):
            if net:
                connections[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (master, connections)
    return instances


def read_spef_caps(path, wanted):
    """Total capacitance in fF of the wanted nets."""
    names = {}
    caps = {}
    scale = 1e3
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                plain = name.strip().replace("\\", "")
                if plain in wanted:
                    names[key] = plain
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = names.get(key, key.lstrip("*") if key.lstrip("*") in wanted else None)
                if net:
                    caps[net] = float(total) * scale
    return caps


# ----------------------------------------------------------------
# Clock tree from the netlist
# ----------------------------------------------------------------
def trace_clocks(instances):
    loads = defaultdict(list)
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if pin not in ("Y", "GCLK", "Q", "QN") and not pin.startswith("rd_out"):
                loads[net].append((name, pin))

    tree = {}
    sinks = {}
    clock_nets = {}
    for root in CLOCK_PORTS:
        pending = [(root, "ungated" if root == "clk" else "reg_clk")]
        while pending:
            net, branch = pending.pop()
            clock_nets[net] = branch
            for name, pin in loads.get(net, []):
                master, connections = instances[name]
                if master.startswith("ICG") and pin == "CLK":
                    tree[name] = "gate"
                    if "GCLK" in connections:
                        pending.append((connections["GCLK"], "gated"))
                elif TREE_MASTERS.match(master) and pin == "A" and "Y" in connections:
                    tree[name] = branch
                    pending.append((connections["Y"], branch))
                elif pin in ("CLK", "clk"):
                    sinks[name] = branch
    return tree, sinks, clock_nets


def load_class(master, pin, branch, tree_name):
    if tree_name == "gate":
        return "clock_gates"
    if tree_name is not None:
        return None
    if master.startswith("fakeram"):
        return "clock_pins_sram"
    if pin == "CLK":
        return f"clock_pins_{branch}"
    return None


# ----------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty-dir", required=True, help="kit Liberty folder, TT files are read")
    parser.add_argument("--macro", action="append",
                        help=f"SRAM macro whose Liberty gives its clock pin load ({SRAM_MACRO} unless given)")
    parser.add_argument("--hold-cells", help="instance table written by hold_cells.tcl")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent")
    parser.add_argument("--table", required=True)
    parser.add_argument("--tsv", required=True)
    args = parser.parse_args()

    run = Path(args.signoff)
    for needed in ("power/instances.tsv", "report.json", "layout/final.v", "parasitics/TT.spef"):
        if not (run / needed).is_file():
            fail(f"no {needed} in {run}")
    figures = json.load(open(run / "report.json"))["figures"]
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"report.json has no figure {key}")

    cells = read_instances(run / "power/instances.tsv")
    try:
        areas = lef_areas(args.lef)
    except OSError as error:
        fail(f"cannot read the LEF files: {error}")
    instances = read_netlist(run / "layout/final.v")
    if not instances:
        fail("no instance parsed from the netlist")
    tree, sinks, clock_nets = trace_clocks(instances)
    if not any(branch == "ungated" for branch in tree.values()):
        fail("no clock tree buffer found below clk")

    hold_classes = {}
    if args.hold_cells:
        for line in open(args.hold_cells):
            if line.startswith("#") or line.startswith("instance\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            hold_classes[fields[0].replace("\\", "")] = fields[2]

    # Class of every placed cell
    classes = {}
    for name, (master, *_) in cells.items():
        if name.startswith("spare_"):
            kind = "spares"
        elif name.startswith("hold"):
            kind = "hold_" + hold_classes[name] if name in hold_classes else "hold"
        elif master.startswith("fakeram"):
            kind = "sram"
        elif re.match(r"(FILLER|DECAP|TAPCELL|FILLERxp)", master):
            kind = "physical"
        elif name in tree:
            kind = "clock_gates" if tree[name] == "gate" else f"clock_tree_{tree[name]}"
        elif name in sinks:
            kind = f"registers_{sinks[name]}"
        elif name in instances and "CLK" in instances[name][1]:
            fail(f"register {name} is not on a clock tree")
        else:
            kind = "combinational"
        classes[name] = kind
    missing = [name for name in instances if name not in cells]
    if missing:
        fail(f"{len(missing)} netlist instances have no power row, e.g. {missing[0]}")

    # Switching power of each clock net split by capacitance
    wanted = {net for net in clock_nets if net not in CLOCK_PORTS}
    wire_caps = read_spef_caps(run / "parasitics/TT.spef", wanted)
    lonely = sorted(wanted - set(wire_caps))
    if lonely:
        fail(f"{len(lonely)} clock nets have no parasitics, e.g. {lonely[0]}")
    load_masters = {instances[name][0] for name in list(tree) + list(sinks)}
    lib_files = [path for family in ("INVBUF", "SEQ", "DFFHQN*")
                 for path in sorted(glob.glob(f"{args.liberty_dir}/asap7sc7p5t_{family}_*VT_TT_*.lib*"))]
    macro_libs = [f"{args.liberty_dir}/{macro}.lib" for macro in args.macro or [SRAM_MACRO]]
    for path in macro_libs:
        if not Path(path).is_file():
            fail(f"no Liberty {path}")
    pin_caps = liberty_pin_caps(lib_files + macro_libs, load_masters)

    drivers = {}
    net_loads = defaultdict(list)
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if net not in wanted:
                continue
            if pin in ("Y", "GCLK"):
                drivers[net] = name
            else:
                net_loads[net].append((name, master, pin))

    power = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, (master, internal, switching, leakage, total) in cells.items():
        row = power[classes[name]]
        row[0] += 1
        if master not in areas:
            fail(f"no LEF size for {master}")
        row[1] += areas[master]
        row[2] += internal
        row[3] += switching
        row[4] += leakage
        row[5] += total

    moved = defaultdict(float)
    wire_share = 0.0
    for net, driver in drivers.items():
        switching = cells[driver][2]
        pins = []
        for name, master, pin in net_loads[net]:
            if (master, pin) not in pin_caps:
                fail(f"no TT pin capacitance for {master}/{pin}")
            pins.append((load_class(master, pin, sinks.get(name, ""), tree.get(name)), pin_caps[(master, pin)]))
        total_cap = wire_caps[net] + sum(cap for _, cap in pins)
        for kind, cap in pins:
            if kind:
                moved[kind] += switching * cap / total_cap
                moved[classes[driver]] -= switching * cap / total_cap
        wire_share += switching * wire_caps[net] / total_cap
    for kind, value in moved.items():
        power[kind][3] += value
        power[kind][5] += value

    # Reconciliation
    cell_total = sum(row[5] for kind, row in power.items() if kind != "sram")
    reported = figures["power_mw"] - figures["macro_power_mw"]
    difference = 100.0 * (cell_total - reported) / reported

    # ----------------------------------------------------------------
    # Table and TSV
    # ----------------------------------------------------------------
    labels = dict(ROWS)
    order = [key for key, _ in ROWS if key in power]
    lines = [
        f"Standard cells of {run.name} at TT on the workload (power in mW, area in um2)",
        "",
        f"{'class':<32} {'cells':>7} {'area':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>6}",
    ]
    for key in order:
        if key == "physical":
            continue
        count, area, internal, switching, leakage, total = power[key]
        lines.append(f"{labels[key]:<32} {count:>7d} {area:>9.1f} {internal:>9.4f} {switching:>9.4f} "
                     f"{leakage:>9.4f} {total:>9.4f} {100 * total / cell_total:>5.1f}%")
    sums = [sum(power[key][column] for key in order if key != "physical") for column in range(6)]
    lines.append(f"{'Standard cells, fill excluded':<32} {sums[0]:>7d} {sums[1]:>9.1f} {sums[2]:>9.4f} {sums[3]:>9.4f} "
                 f"{sums[4]:>9.4f} {sums[5]:>9.4f}")
    for key, label in (("physical", "Fill, decap and tap"), ("sram", "SRAMs (model, in instances.tsv)")):
        if key not in power:
            continue
        count, area, internal, switching, leakage, total = power[key]
        lines.append(f"{label:<32} {count:>7d} {area:>9.1f} {internal:>9.4f} "
                     f"{switching:>9.4f} {leakage:>9.4f} {total:>9.4f}")
    clock_cells = sum(power[key][5] for key in order if key.startswith(("clock_tree", "clock_gates")))
    lines += [
        "",
        f"Clock nets: {len(drivers)} driven by tree cells and gates, {wire_share:.4f} mW of their switching on wire",
        f"  (the rest on pins: loads split by the TT SPEF's net capacitance and the TT Liberty pin capacitance).",
        "Register and SRAM internal power, clock pin toggles included, stays with the cell.",
        "",
        f"{'figure':<34} {'report.json':>11} {'breakdown':>10}",
        f"{'power_mw - macro_power_mw':<34} {reported:>11.4f} {cell_total:>10.4f}   {difference:+.2f}%",
        f"{'clock_power_mw (tree and gates)':<34} {figures.get('clock_power_mw', float('nan')):>11.4f} "
        f"{clock_cells + sum(power[key][5] for key in order if key.startswith('clock_pins')):>10.4f}",
        f"{'leakage_power_mw (with SRAMs)':<34} {figures.get('leakage_power_mw', float('nan')):>11.4f} "
        f"{sums[4] + power['sram'][4]:>10.4f}",
        f"{'placed_cells':<34} {figures.get('placed_cells', float('nan')):>11.0f} {sums[0]:>10d}",
        f"{'cell_area_um2':<34} {figures.get('cell_area_um2', float('nan')):>11.1f} {sums[1]:>10.1f}",
    ]

    with open(args.tsv, "w") as handle:
        handle.write(f"# written by scripts/power_breakdown.py from {run}\n")
        handle.write("class\tcells\tarea_um2\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for key in order + [key for key in ("sram",) if key in power]:
            count, area, internal, switching, leakage, total = power[key]
            handle.write(f"{key}\t{count}\t{area:.3f}\t{internal:.6f}\t{switching:.6f}\t{leakage:.6f}\t{total:.6f}\n")
    Path(args.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if abs(difference) > args.tolerance:
        fail(f"classes sum to {cell_total:.4f} mW against {reported:.4f} mW in report.json ({difference:+.2f}%)")
    print(f"power_breakdown: ok, {cell_total:.4f} mW within {args.tolerance}% of report.json")


if __name__ == "__main__":
    main()
