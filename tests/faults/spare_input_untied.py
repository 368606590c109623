#!/usr/bin/env python3
# ----------------------------------------------------------------
# spare_input_untied.py : routed DEF with a spare input on logic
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
    parser.add_argument("--spare", default="nor0", help="role of the spare gate")
    parser.add_argument("layout", help="routed DEF, changed in place")
    arguments = parser.parse_args()

    # First input of that spare on a tie net, and a functional net driven
    # by a gate output
    lines = open(arguments.layout).readlines()
    nets = read_nets(lines)
    tied = target = None
    for net, data in nets.items():
        owners = [owner for owner, _pin in data["connections"]]
        if tied is None and re.fullmatch(r"spare_\w+_(lo|hi)", net):
            spare = net.rsplit("_", 1)[0] + "_" + arguments.spare
            pins = [pin for owner, pin in data["connections"] if owner == spare]
            if pins:
                tied = net, spare, pins[0]
        elif target is None and not net.startswith("spare_") and "PIN" not in owners \
                and not any(owner.startswith("spare_") for owner in owners) and len(owners) > 1 \
                and [pin for _owner, pin in data["connections"]].count("Y") == 1:
            target = net, next(owner for owner, pin in data["connections"] if pin == "Y")

    if tied is None or target is None:
        print(f"spare_input_untied: {arguments.layout} has no spare {arguments.spare} on a tie net or no driven net")
        return 1

    tie_net, spare, pin = tied
    token = f" ( {spare} {pin} )"
    number = next(n for n in nets[tie_net]["lines"] if token in lines[n])
    lines[number] = lines[number].replace(token, "", 1)
    net, driver = target
    number = nets[net]["lines"][0]
    lines[number] = lines[number].replace(f"- {net} ", f"- {net}{token} ", 1)

    partial = arguments.layout + ".partial"
    with open(partial, "w") as stream:
        stream.writelines(lines)
    os.replace(partial, arguments.layout)
    print(f"spare_input_untied: {spare} {pin} moved from tie net {tie_net} to net {net}, driven by {driver} Y")
    return 0


if __name__ == "__main__":
    sys.exit(main())
