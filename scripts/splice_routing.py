#!/usr/bin/env python3
# ----------------------------------------------------------------
# splice_routing.py : changed nets' wiring into the start layout
# ----------------------------------------------------------------
import argparse
import sys

parser = argparse.ArgumentParser(description="Writes the start DEF with the changed nets of the patched DEF, "
                                             "each with its wiring from the scratch DEF.")
parser.add_argument("--start", required=True, help="DEF of the layout that the fix starts from")
parser.add_argument("--patched", required=True, help="DEF after the netlist edit, changed nets unwired")
parser.add_argument("--routed", required=True, help="DEF of the scratch session that routed the changed nets")
parser.add_argument("--changed", required=True, help="changed nets, one a line")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"splice_routing: FAIL  {message}")
    sys.exit(1)


# ----------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------
def read_def(path):
    """Lines before NETS, the nets in order (name, text), lines after."""
    lines = open(path).read().split("\n")
    try:
        first = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        last = next(i for i, line in enumerate(lines) if line == "END NETS")
    except StopIteration:
        fail(f"{path} has no NETS section")
    nets = []
    entry = None
    for line in lines[first + 1:last]:
        if line.startswith("    - "):
            if entry is not None:
                fail(f"{path}: net {entry[0]} does not end before {line[:60]}")
            entry = [line.split()[1], [line]]
        elif entry is None:
            fail(f"{path}: unparsed line in NETS: {line[:60]}")
        else:
            entry[1].append(line)
        if line.rstrip().endswith(";"):
            nets.append((entry[0], "\n".join(entry[1])))
            entry = None
    if entry is not None:
        fail(f"{path}: net {entry[0]} has no end")
    declared = int(lines[first].split()[1])
    if declared != len(nets):
        fail(f"{path} declares {declared} nets and holds {len(nets)}")
    return lines[:first], nets, lines[last:]


def section(lines, name):
    try:
        first = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
        last = next(i for i, line in enumerate(lines) if line == "END " + name)
    except StopIteration:
        fail(f"no {name} section")
    return lines[first:last + 1]


def connections(text):
    head = text.split("+", 1)[0]
    return sorted(head.replace("\n", " ").split("(")[1:])


# ----------------------------------------------------------------
# Splice
# ----------------------------------------------------------------
changed = [name for name in open(arguments.changed).read().split() if name]
if not changed:
    fail("the list of changed nets is empty")

start_head, start_nets, start_tail = read_def(arguments.start)
patched_head, patched_nets, _ = read_def(arguments.patched)
_, routed_nets, _ = read_def(arguments.routed)

if section(start_head, "COMPONENTS") != section(patched_head, "COMPONENTS"):
    fail("the patched DEF's components differ from the start's")

start_text = dict(start_nets)
routed_text = dict(routed_nets)
changed_set = set(changed)
output = []
for name, text in patched_nets:
    if name in changed_set:
        if name not in routed_text:
            fail(f"changed net {name} is not in the scratch DEF")
        if connections(routed_text[name]) != connections(text):
            fail(f"changed net {name} has other pins in the scratch DEF")
        output.append(routed_text[name])
    elif name not in start_text:
        fail(f"net {name} is new but not listed as changed")
    elif start_text[name] != text:
        fail(f"net {name} is not listed as changed but differs from the start")
    else:
        output.append(start_text[name])

missing = set(start_text) - {name for name, _ in patched_nets}
if missing:
    fail(f"{len(missing)} nets of the start are gone, such as {sorted(missing)[0]}")
unrouted = [name for name in changed if "+ ROUTED" not in routed_text[name] and len(connections(routed_text[name])) > 1]
if unrouted:
    fail(f"{len(unrouted)} changed nets have no wiring, such as {unrouted[0]}")

with open(arguments.out, "w") as out:
    out.write("\n".join(start_head) + "\n")
    out.write(f"NETS {len(output)} ;\n")
    out.write("\n".join(output) + "\n")
    out.write("\n".join(start_tail))
print(f"splice_routing: {len(changed)} changed nets spliced, {len(output) - len(changed)} nets as in the start, "
      f"{len(output)} in all")
