#!/usr/bin/env python3
# ----------------------------------------------------------------
# spare_in_chain.py : routed DEF with a spare flip-flop in a chain
# ----------------------------------------------------------------
# Test damage for the spare check. The spare takes a place in one scan
# chain hop, as a stitcher that collected every SDFH would put it. The
# layout is rewritten in place, so give it the copy's path and never the
# real build's.
import argparse
import os
import re
import sys

SCAN_FLOP = re.compile(r"SDFH")


def read_nets(lines):
    """Connections of every net and the lines that hold them."""
    nets = {}
    inside = False
    current = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["NETS"] and len(words) == 3:
            inside = True
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if not inside:
            continue
        if words[:1] == ["-"]:
            current = nets[words[1]] = {"lines": [number], "connections": []}
            text = line.split(None, 2)[2] if len(words) > 2 else ""
        elif current and words[:1] == ["("]:
            current["lines"].append(number)
            text = line
        else:
            current = None
            continue
        head = re.split(r"(?:^|\s)[+;]", text)[0]
        current["connections"] += re.findall(r"\( (\S+) (\S+) \)", head)
        if head != text:
            current = None
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spare", default="dff0", help="role of the spare flip-flop")
    parser.add_argument("layout", help="routed DEF, changed in place")
    arguments = parser.parse_args()

    lines = open(arguments.layout).readlines()
    flops = set()
    spares = []
    inside = False
    for line in lines:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[:1] == ["-"] and re.fullmatch(rf"spare_\w+_{arguments.spare}", words[1]):
            spares.append(words[1])
        elif inside and words[:1] == ["-"] and SCAN_FLOP.match(words[2]):
            flops.add(words[1])
    nets = read_nets(lines)
    pins = {connection: net for net, data in nets.items() for connection in data["connections"]}

    # First hop from one design flip-flop's QN to the next one's SI
    hop = None
    for net, data in nets.items():
        drivers = [owner for owner, pin in data["connections"] if pin == "QN" and owner in flops]
        loads = [owner for owner, pin in data["connections"] if pin == "SI" and owner in flops]
        if drivers and loads:
            hop = net, drivers[0], loads[0]
            break
    if not spares or hop is None:
        print(f"spare_in_chain: {arguments.layout} has no spare {arguments.spare} or no scan hop")
        return 1
    hop_net, previous, following = hop
    spare = spares[0]
    clock = pins.get((previous, "CLK"))
    enable = pins.get((previous, "SE"))
    if clock is None or enable is None:
        print(f"spare_in_chain: {previous} has no clock or scan enable net")
        return 1

    def remove(net, owner, pin):
        token = f" ( {owner} {pin} )"
        number = next(n for n in nets[net]["lines"] if token in lines[n])
        lines[number] = lines[number].replace(token, "", 1)

    def add(net, owner, pin):
        number = nets[net]["lines"][0]
        lines[number] = lines[number].replace(f"- {net} ", f"- {net} ( {owner} {pin} ) ", 1)

    # Off its tie nets, into the hop, on that hop's clock and scan enable
    for pin in ("SI", "SE", "CLK", "QN"):
        if (spare, pin) in pins:
            remove(pins[(spare, pin)], spare, pin)
    remove(hop_net, following, "SI")
    add(hop_net, spare, "SI")
    add(clock, spare, "CLK")
    add(enable, spare, "SE")

    new_net = f"{spare}_chain"
    first = min(data["lines"][0] for data in nets.values())
    lines.insert(first, f"    - {new_net} ( {spare} QN ) ( {following} SI ) + USE SIGNAL ;\n")
    header = first - 1
    if lines[header].split()[:1] != ["NETS"]:
        print(f"spare_in_chain: {arguments.layout} has no NETS line ahead of its first net")
        return 1
    declared = int(lines[header].split()[1])
    lines[header] = f"NETS {declared + 1} ;\n"

    partial = arguments.layout + ".partial"
    with open(partial, "w") as stream:
        stream.writelines(lines)
    os.replace(partial, arguments.layout)
    print(f"spare_in_chain: {spare} stitched between {previous} and {following}: SI on {hop_net}, "
          f"QN on new net {new_net} to {following} SI, CLK on {clock}, SE on {enable}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
