#!/usr/bin/env python3
# ----------------------------------------------------------------
# cut_scan_input.py : routed DEF with one scan chain link cut
# ----------------------------------------------------------------
# Test damage for the sign-off fault check. The layout is rewritten in
# place, so give it the copy's path and never the real build's.
import argparse
import os
import re
import sys

SCAN_FLOP = re.compile(r"SDFH")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="routed DEF, changed in place")
    arguments = parser.parse_args()

    # Scan flip-flops, then the first net that links one's output to
    # another's scan input
    flops = set()
    section = None
    cut = None
    lines = open(arguments.layout).readlines()
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS" and words[:1] == ["-"] and SCAN_FLOP.match(words[2]):
            flops.add(words[1])
        elif section == "NETS" and words[:1] == ["-"]:
            drivers = [name for name, pin in re.findall(r"\( (\S+) (\S+) \)", line) if pin == "QN" and name in flops]
            loads = [name for name, pin in re.findall(r"\( (\S+) (\S+) \)", line) if pin == "SI" and name in flops]
            if drivers and loads:
                cut = number, words[1], drivers[0], loads[0]
                break

    if cut is None:
        print(f"cut_scan_input: {arguments.layout} has no net from a scan flip-flop to a scan input")
        return 1

    number, net, driver, load = cut
    lines[number] = lines[number].replace(f" ( {load} SI )", "", 1)

    partial = arguments.layout + ".partial"
    with open(partial, "w") as stream:
        stream.writelines(lines)
    os.replace(partial, arguments.layout)
    print(f"cut_scan_input: net {net} from {driver} QN no longer reaches {load} SI")
    return 0


if __name__ == "__main__":
    sys.exit(main())
