#!/usr/bin/env python3
# ----------------------------------------------------------------
# eco_cone.py : fan-in cones of changed registers for an ECO
# ----------------------------------------------------------------
"""Compares the changed registers' fan-in cones of a new netlist with a layout.

The layout's netlist is the one written from the routed database. Each net of
either netlist gets a structural signature: a register, macro or port output
by its name, a gate by its function, output pin and the signatures of its
inputs, with buffers passed through. A gate of a new cone whose signature the
layout already has is reused; every other gate is copied. The patch lists the
new cells and nets, the registers whose D pin moves, and the cells that the
sweep is expected to remove.
"""

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4")
TIES = {"TIEHI": "1", "TIELO": "0"}


def read_lef_pins(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def function_of(master):
    match = re.match(r"^([A-Z0-9]+?)x[0-9p]+[a-z]*_ASAP7", master)
    return match.group(1) if match else master


# ----------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------
class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        self.widths = {}
        self.parse(path, directions)

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def expand(self, text):
        text = text.strip()
        if text.startswith("{"):
            bits = []
            for part in split_top(text[1:-1]):
                bits.extend(self.expand(part))
            return bits
        if text in self.widths:
            high, low = self.widths[text]
            step = -1 if high >= low else 1
            return [f"{text}[{index}]" for index in range(high, low + step, step)]
        return [unescape(text)]

    def parse(self, path, directions):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                names = [unescape(name) for name in split_top(match.group(5))]
                for name in names:
                    if match.group(2):
                        self.widths[name] = (int(match.group(3)), int(match.group(4)))
                    if keyword in ("input", "output"):
                        bits = self.expand(name) if name in self.widths else [name]
                        (self.inputs if keyword == "input" else self.outputs).update(bits)
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                for target, source in zip(self.expand(left), self.expand(right)):
                    self.alias[target] = source
            else:
                self.add_cell(statement, directions)
        for name, cell in self.cells.items():
            for pin, net in list(cell["pins"].items()):
                net = self.canonical(net)
                cell["pins"][pin] = net
                if cell["dirs"].get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def add_cell(self, statement, directions):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_cone: FAIL, unread statement: {statement[:80]}")
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        if master not in directions:
            raise SystemExit(f"eco_cone: FAIL, no LEF view of {master}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            if not net.strip():
                continue
            bits = self.expand(net)
            if len(bits) == 1 and pin in directions[master]:
                pins[pin] = bits[0]
            else:
                for index, bit in zip(range(len(bits) - 1, -1, -1), bits):
                    pins[f"{pin}[{index}]"] = bit
        self.cells[name] = {"master": master, "pins": pins, "dirs": directions[master]}


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_statements(body):
    statements, current, escaped = [], [], False
    for char in body:
        if escaped and char.isspace():
            escaped = False
        elif char == "\\":
            escaped = True
        if char == ";" and not escaped:
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
    return statements


def split_top(text):
    parts, current, depth, escaped = [], [], 0, False
    for char in text:
        if escaped and char.isspace():
            escaped = False
        elif char == "\\":
            escaped = True
        if not escaped and char in "{":
            depth += 1
        if not escaped and char in "}":
            depth -= 1
        if char == "," and depth == 0 and not escaped:
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current).strip())
    return parts


# ----------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------
def kind_of(cell):
    function = function_of(cell["master"])
    if not any(direction == "INPUT" for direction in cell["dirs"].values()) and function in TIES:
        return "tie"
    if function.startswith(SEQUENTIAL) or not re.search(r"_ASAP7_", cell["master"]):
        return "leaf"
    if function.startswith(BUFFERS):
        return "buffer"
    return "gate"


class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            missing = self.inputs_missing(current)
            if missing:
                stack.extend(missing)
                continue
            self.memo[current] = self.compute(current)
            stack.pop()
        return self.memo[net]

    def input_nets(self, net):
        driver = self.netlist.drivers.get(net)
        if not driver:
            return []
        cell = self.netlist.cells[driver[0]]
        if kind_of(cell) not in ("gate", "buffer"):
            return []
        return [other for pin, other in cell["pins"].items() if cell["dirs"].get(pin) == "INPUT"]

    def inputs_missing(self, net):
        return [other for other in self.input_nets(net) if other not in self.memo]

    def compute(self, net):
        if net in ("1'b0", "1'b1"):
            return f"const:{net[-1]}"
        driver = self.netlist.drivers.get(net)
        if not driver:
            if net in self.netlist.inputs:
                return f"port:{net}"
            return f"open:{net}"
        name, pin = driver
        cell = self.netlist.cells[name]
        kind = kind_of(cell)
        if kind == "tie":
            return f"const:{TIES[function_of(cell['master'])]}"
        if kind == "leaf":
            return f"leaf:{name}:{pin}"
        inputs = sorted((p, self.memo[n]) for p, n in cell["pins"].items() if cell["dirs"].get(p) == "INPUT")
        if kind == "buffer":
            return inputs[0][1]
        function = function_of(cell["master"])
        if function == "INV":
            inner = inputs[0][1]
            return inner[4:] if inner.startswith("inv:") else "inv:" + inner
        text = f"{function}:{pin}:" + canonical_inputs(function, inputs)
        return "gate:" + hashlib.sha1(text.encode()).hexdigest()


# Inputs that a gate's function does not tell apart are sorted, so that
# a gate whose pins the router swapped keeps its signature. Every input of
# AND, OR, XOR and MAJ cells is alike; AO, OA, AOI and OAI cells take the
# pins of one letter alike, and letter groups of one size alike.
def canonical_inputs(function, inputs):
    if re.match(r"^(N?AND|N?OR|XN?OR|MAJ)\d*$", function):
        return ",".join(sorted(signature for _, signature in inputs))
    if re.match(r"^(AO|OA|AOI|OAI)\d+$", function):
        groups = defaultdict(list)
        for pin, signature in inputs:
            groups[pin[0]].append(signature)
        return ";".join(sorted(f"{len(group)}:" + ",".join(sorted(group)) for group in groups.values()))
    return ",".join(f"{pin}={signature}" for pin, signature in inputs)


# ----------------------------------------------------------------
# Cone copy
# ----------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="pattern of the changed registers")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--patch", required=True, help="patch for the database, one Tcl list a line")
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    layout = Netlist(args.layout, directions)
    new = Netlist(args.new, directions)
    layout_signatures = Signatures(layout)
    new_signatures = Signatures(new)

    # Layout nets by signature, preferring a gate's or register's own output
    # to a buffered copy
    source_of = {}
    for net, (name, pin) in layout.drivers.items():
        cell = layout.cells[name]
        if kind_of(cell) == "buffer":
            continue
        signature = layout_signatures.of(net)
        source_of.setdefault(signature, (name, pin))
    for port in layout.inputs:
        signature = f"port:{port}"
        source_of.setdefault(signature, ("port", port))

    registers = sorted(name for name, cell in new.cells.items()
                       if fnmatch.fnmatchcase(name, args.registers) and kind_of(cell) == "leaf")
    if not registers:
        raise SystemExit(f"eco_cone: FAIL, no register matches {args.registers}")

    new_cells, new_nets, moves = [], [], []
    realized = {}

    def realize(net):
        signature = new_signatures.of(net)
        if signature in source_of:
            return ["pin", *source_of[signature]]
        if signature.startswith(("open:", "port:", "leaf:")):
            raise SystemExit(f"eco_cone: FAIL, {net} ({signature}) has no counterpart in the layout")
        if net in realized:
            return realized[net]
        name, pin = new.drivers[net]
        cell = new.cells[name]
        if kind_of(cell) == "buffer":
            inputs = [n for p, n in cell["pins"].items() if cell["dirs"].get(p) == "INPUT"]
            return realize(inputs[0])
        net_name = f"{args.prefix}net_{len(new_nets)}"
        new_nets.append(net_name)
        reference = ["net", net_name]
        realized[net] = reference
        connections = []
        for other_pin, other_net in sorted(cell["pins"].items()):
            if cell["dirs"].get(other_pin) == "INPUT":
                connections.append([other_pin, realize(other_net)])
            elif other_net == net:
                connections.append([other_pin, reference])
        new_cells.append([f"{args.prefix}cell_{len(new_cells)}", cell["master"], name, connections])
        return reference

    unchanged = 0
    for register in registers:
        if register not in layout.cells:
            raise SystemExit(f"eco_cone: FAIL, register {register} is not in the layout")
        new_d = new.cells[register]["pins"]["D"]
        layout_d = layout.cells[register]["pins"]["D"]
        if new_signatures.of(new_d) == layout_signatures.of(layout_d):
            unchanged += 1
            continue
        moves.append([register, "D", realize(new_d)])

    # Layout cells that no other cell needs once the moved D pins let go
    moved = {register for register, _, _ in moves}
    dead, pending = set(), [layout.cells[register]["pins"]["D"] for register in moved]
    reused = {tuple(reference[1:]) for _, _, reference in moves if reference[0] == "pin"}
    for cell in new_cells:
        for _, reference in cell[3]:
            if reference[0] == "pin":
                reused.add(tuple(reference[1:]))
    while pending:
        net = pending.pop()
        driver = layout.drivers.get(net)
        if not driver or driver[0] in dead or tuple(driver) in reused:
            continue
        cell = layout.cells[driver[0]]
        if kind_of(cell) not in ("gate", "buffer", "tie"):
            continue
        outputs = [n for p, n in cell["pins"].items() if cell["dirs"].get(p) == "OUTPUT"]
        live = False
        for output in outputs:
            for load, pin in layout.loads.get(output, []):
                if load in dead or (load in moved and pin == "D"):
                    continue
                live = True
            if output in layout.outputs:
                live = True
        if live:
            continue
        dead.add(driver[0])
        pending.extend(n for p, n in cell["pins"].items() if cell["dirs"].get(p) == "INPUT")

    with open(args.patch, "w") as patch:
        patch.write("# generated by scripts/eco_cone.py\n")
        for name, master, origin, connections in new_cells:
            patch.write(tcl_line(["cell", name, master, origin, connections]))
        for register, pin, reference in moves:
            patch.write(tcl_line(["move", register, pin, reference]))
        for name in sorted(dead):
            patch.write(tcl_line(["dead", name, layout.cells[name]["master"]]))

    print(f"eco_cone: {len(registers)} registers match {args.registers}, "
          f"{len(moves)} change, {unchanged} keep their D function")
    print(f"eco_cone: {len(new_cells)} cells to add, {len(new_nets)} nets to add, "
          f"{len(dead)} cells expected dead")
    masters = defaultdict(int)
    for cell in new_cells:
        masters[function_of(cell[1])] += 1
    print("eco_cone: added by function " + ", ".join(f"{k} {v}" for k, v in sorted(masters.items())))
    return 0


def tcl_line(items):
    return " ".join(tcl_list(item) for item in items) + "\n"


def tcl_list(item):
    if isinstance(item, list):
        return "{" + " ".join(tcl_list(element) for element in item) + "}" if item else "{}"
    text = str(item)
    if re.search(r"[\s{}\[\]$\\\";]", text):
        return "{" + text + "}"
    return text


if __name__ == "__main__":
    sys.exit(main())
