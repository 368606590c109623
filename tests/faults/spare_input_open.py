#!/usr/bin/env python3
# ----------------------------------------------------------------
# spare_input_open.py : routed DEF with one spare input open
# ----------------------------------------------------------------
# Test damage for the spare check. The layout is rewritten in place, so
# give it the copy's path and never the real build's.
import argparse
import os
import re
import sys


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
    parser.add_argument("--spare", default="nand0", help="role of the spare gate")
    parser.add_argument("layout", help="routed DEF, changed in place")
    arguments = parser.parse_args()

    # First input of that spare on its group's tie net
    lines = open(arguments.layout).readlines()
    nets = read_nets(lines)
    cut = None
    for net, data in nets.items():
        if not re.fullmatch(r"spare_\w+_(lo|hi)", net):
            continue
        spare = net.rsplit("_", 1)[0] + "_" + arguments.spare
        pins = [pin for owner, pin in data["connections"] if owner == spare]
        if pins:
            cut = net, spare, pins[0]
            break

    if cut is None:
        print(f"spare_input_open: {arguments.layout} has no spare {arguments.spare} on a tie net")
        return 1

    net, spare, pin = cut
    token = f" ( {spare} {pin} )"
    number = next(n for n in nets[net]["lines"] if token in lines[n])
    lines[number] = lines[number].replace(token, "", 1)

    partial = arguments.layout + ".partial"
    with open(partial, "w") as stream:
        stream.writelines(lines)
    os.replace(partial, arguments.layout)
    print(f"spare_input_open: {spare} {pin} taken off tie net {net} and left on no net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
