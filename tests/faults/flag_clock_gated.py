#!/usr/bin/env python3
# ----------------------------------------------------------------
# flag_clock_gated.py : truncated flag clocked from a gated leaf
# ----------------------------------------------------------------
# Test damage for equivalence. The flag flip-flop of half 1 leaves the
# ungated leaf for the head register's gated leaf, so it loads only when
# the output head does. Only the connections change, which is all that
# equivalence reads. The layout is rewritten in place, so give it the
# copy's path and never the real build's.
import argparse
import os
import re
import sys

HEAD_REGISTER = r"u_output_drain.out_data\[254\]$"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="routed DEF of release 1.4, changed in place")
    arguments = parser.parse_args()

    used = os.path.join(os.path.dirname(arguments.layout), "used_spares.txt")
    flag = None
    for line in open(used):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 4 and fields[3] == "truncated_1":
            flag = fields[0]
    if flag is None:
        print(f"flag_clock_gated: {used} names no flag flip-flop of half 1")
        return 1

    lines = open(arguments.layout).readlines()
    own = f"( {flag} CLK )"
    head = re.compile(r"\( " + re.escape(HEAD_REGISTER) + r"\S* CLK \)")
    source = target = None
    inside = False
    entry = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["NETS"]:
            inside = True
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if not inside:
            continue
        if words[:1] == ["-"]:
            entry = number
        if own in line:
            source = (entry, number)
        if head.search(line):
            target = entry
    if source is None or target is None:
        print(f"flag_clock_gated: no clock net found for {flag} or for the head register")
        return 1

    lines[source[1]] = lines[source[1]].replace(" " + own, "", 1)
    net = lines[target].split()[1]
    lines[target] = lines[target].replace(f"- {net} ", f"- {net} {own} ", 1)

    partial = arguments.layout + ".partial"
    with open(partial, "w") as stream:
        stream.writelines(lines)
    os.replace(partial, arguments.layout)
    print(f"flag_clock_gated: {flag} clocked from {net}, the head register's gated leaf")
    return 0


if __name__ == "__main__":
    sys.exit(main())
