#!/usr/bin/env python3
# ----------------------------------------------------------------
# compare_chains.py : scan links of two netlists of the block
# ----------------------------------------------------------------
"""Compares the scan links of two netlists: for each scan flip-flop, the
cell or port that drives its scan input. Both must have the same links,
so that an ECO keeps every chain and its order."""

import argparse
import re
import sys


def scan_links(path):
    text = open(path).read()
    drivers, scan_inputs = {}, {}
    for match in re.finditer(r"\n\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        master, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            net = net.strip().lstrip("\\").strip()
            if pin in ("QN", "Q") and master.startswith(("SDF", "DFF")):
                drivers[net] = name
            if pin == "SI":
                scan_inputs[name] = net
    for target, source in re.findall(r"assign\s+(\S+)\s*=\s*(\\\S+|\S+)\s*;", text):
        drivers.setdefault(target.lstrip("\\"), drivers.get(source.lstrip("\\"), source.lstrip("\\")))
    return {flop: drivers.get(net, f"net {net}") for flop, net in scan_inputs.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    first, second = scan_links(args.first), scan_links(args.second)
    if not first:
        sys.exit(f"compare_chains: FAIL, no scan flip-flop in {args.first}")
    changed = sorted(flop for flop in set(first) | set(second) if first.get(flop) != second.get(flop))
    if changed:
        print(f"compare_chains: FAIL, {len(changed)} scan links differ, first {changed[0]}: "
              f"{first.get(changed[0])} against {second.get(changed[0])}")
        sys.exit(1)
    print(f"compare_chains: ok, all {len(first)} scan links the same")


if __name__ == "__main__":
    main()
