#!/usr/bin/env python3
# ----------------------------------------------------------------
# spare_output_joined.py : routed DEF with a spare output on a net
# ----------------------------------------------------------------
# Test damage for the structure check and the spare check. The layout is
# rewritten in place, so give it the copy's path and never the real build's.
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

    lines = open(arguments.layout).readlines()
    nets = read_nets(lines)
    spare = None
    inside = False
    for line in lines:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[:1] == ["-"] and re.fullmatch(rf"spare_\w+_{arguments.spare}", words[1]):
            spare, master = words[1], words[2]
            break

    # A functional net driven by a gate output, with loads and no port
    target = None
    for net, data in nets.items():
        owners = [owner for owner, _pin in data["connections"]]
        if net.startswith("spare_") or "PIN" in owners or any(owner.startswith("spare_") for owner in owners):
            continue
        drivers = [owner for owner, pin in data["connections"] if pin == "Y"]
        if len(drivers) == 1 and len(owners) > 1:
            target = net, drivers[0]
            break

    if spare is None or target is None:
        print(f"spare_output_joined: {arguments.layout} has no spare {arguments.spare} or no driven net")
        return 1

    # Off any net of its own, then onto the functional net
    token = f" ( {spare} Y )"
    for data in nets.values():
        if (spare, "Y") in data["connections"]:
            number = next(n for n in data["lines"] if token in lines[n])
            lines[number] = lines[number].replace(token, "", 1)
    net, driver = target
    number = nets[net]["lines"][0]
    lines[number] = lines[number].replace(f"- {net} ", f"- {net}{token} ", 1)

    partial = arguments.layout + ".partial"
    with open(partial, "w") as stream:
        stream.writelines(lines)
    os.replace(partial, arguments.layout)
    print(f"spare_output_joined: {spare} Y ({master}) now drives net {net} beside {driver} Y")
    return 0


if __name__ == "__main__":
    sys.exit(main())
