#!/usr/bin/env python3
# ----------------------------------------------------------------
# compare_parasitics.py : two SPEF files, net by net
# ----------------------------------------------------------------
"""Compares the total resistance and capacitance of every net in two
SPEF files of one layout, or of two layouts that share their nets, the
first taken as the reference (sign-off's extraction, or an earlier
release's). Nets named in --clock-nets
are counted apart from the data nets, and nets named in --leave-out are
not compared. For each class it prints the median, 95th percentile and
largest difference of R and C in percent, and the nets with the largest
differences. It fails if a file cannot be read, if the files hold other
nets, or if a median difference exceeds --median-limit."""

import argparse
import itertools
import re
import statistics
import sys


def read_spef(path):
    names, nets = {}, {}
    net = None
    section = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("*NAME_MAP"):
                break
            if line.startswith("*D_NET"):
                sys.exit(f"compare_parasitics: FAIL, {path} has no name map")
        ports = False
        for line in lines:
            if line.startswith("*D_NET"):
                break
            words = line.split()
            if words and words[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                ports = True
            elif ports or not words:
                continue
            elif len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                names[words[0]] = words[1].replace("\\", "")
            else:
                sys.exit(f"compare_parasitics: FAIL, {path}: cannot read name map line: {line.strip()}")
        else:
            sys.exit(f"compare_parasitics: FAIL, {path} has no nets")
        for line in itertools.chain([line], lines):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*D_NET":
                if net is not None or len(words) != 3:
                    sys.exit(f"compare_parasitics: FAIL, {path}: unexpected {line.strip()}")
                net = names.get(words[1], words[1].replace("\\", ""))
                nets[net] = [float(words[2]), 0.0, 0]
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                if net is None:
                    sys.exit(f"compare_parasitics: FAIL, {path}: *END outside a net")
                net = None
            elif net is None:
                sys.exit(f"compare_parasitics: FAIL, {path}: cannot read {line.strip()}")
            elif section == "*RES":
                if len(words) != 4:
                    sys.exit(f"compare_parasitics: FAIL, {path}: cannot read resistor {line.strip()}")
                nets[net][1] += float(words[3])
                nets[net][2] += 1
            elif section not in ("*CONN", "*CAP"):
                sys.exit(f"compare_parasitics: FAIL, {path}: cannot read {line.strip()}")
    if net is not None:
        sys.exit(f"compare_parasitics: FAIL, {path} ends inside net {net}")
    return nets


def percent(value, reference):
    if reference == 0:
        return 0.0 if value == 0 else float("inf")
    return 100.0 * (value - reference) / reference


def quantile(values, share):
    ordered = sorted(values, key=abs)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="SPEF taken as right (sign-off's)")
    parser.add_argument("other", help="SPEF compared with it")
    parser.add_argument("--clock-nets", help="file with one clock net name a line")
    parser.add_argument("--min-resistance", type=float, default=1.0,
                        help="nets below this total resistance in ohms in the reference are left out of R (default 1)")
    parser.add_argument("--worst", type=int, default=5, help="nets listed per class and quantity")
    parser.add_argument("--median-limit", type=float, help="fail where a median difference exceeds this, in percent")
    parser.add_argument("--table", help="write every net's values to this file")
    parser.add_argument("--leave-out", help="file with one net name a line, nets that may differ or be in one file only")
    args = parser.parse_args()

    reference = read_spef(args.reference)
    other = read_spef(args.other)
    if args.leave_out:
        left_out = {line.strip().replace("\\", "") for line in open(args.leave_out) if line.strip()}
        if not left_out & (set(reference) | set(other)):
            sys.exit(f"compare_parasitics: FAIL, no net of {args.leave_out} is in either file")
        for nets in (reference, other):
            for net in left_out & set(nets):
                del nets[net]
        print(f"compare_parasitics: {len(left_out)} nets of {args.leave_out} left out")
    clocks = set()
    if args.clock_nets:
        clocks = {line.strip().replace("\\", "") for line in open(args.clock_nets) if line.strip()}
        unknown = clocks - set(reference)
        if unknown:
            sys.exit(f"compare_parasitics: FAIL, {len(unknown)} clock nets not in {args.reference}, "
                     f"such as {sorted(unknown)[0]}")

    # A port without loads is a pin shape alone, which one extractor
    # writes as a net without resistors and the other leaves out.
    only_reference = sorted(net for net in set(reference) - set(other) if reference[net][2])
    only_other = sorted(net for net in set(other) - set(reference) if other[net][2])
    pins_alone = len(set(reference) ^ set(other)) - len(only_reference) - len(only_other)
    if pins_alone:
        print(f"compare_parasitics: {pins_alone} nets without resistors in one file only, left out")
    for label, missing in ((args.other, only_reference), (args.reference, only_other)):
        if missing:
            print(f"compare_parasitics: {len(missing)} nets missing in {label}, such as {' '.join(missing[:5])}")

    if args.table:
        with open(args.table, "w") as table:
            table.write("net\tclass\tr_reference\tr_other\tc_reference_ff\tc_other_ff\tres_reference\tres_other\n")
            for net in sorted(set(reference) & set(other)):
                r0, r1 = reference[net][1], other[net][1]
                c0, c1 = reference[net][0] * 1e3, other[net][0] * 1e3
                table.write(f"{net}\t{'clock' if net in clocks else 'data'}\t{r0:.3f}\t{r1:.3f}\t{c0:.5f}\t{c1:.5f}"
                            f"\t{reference[net][2]}\t{other[net][2]}\n")

    failed = bool(only_reference or only_other)
    print(f"{'class':6} {'qty':3} {'nets':>6} {'ref total':>12} {'other total':>12} {'total %':>8} {'median %':>9} "
          f"{'p95 %':>8} {'worst %':>8}  worst net")
    for label, members in (("clock", clocks), ("data", set(reference) - clocks)):
        shared = sorted(members & set(other))
        for quantity, index, unit, scale in (("R", 1, "ohm", 1.0), ("C", 0, "fF", 1e3)):
            kept = [net for net in shared if quantity == "C" or reference[net][1] >= args.min_resistance]
            if not kept:
                continue
            differences = {net: percent(other[net][index], reference[net][index]) for net in kept
                           if reference[net][index] > 0 or other[net][index] > 0}
            values = list(differences.values())
            median = statistics.median(values)
            worst = max(differences, key=lambda net: abs(differences[net]))
            total_reference = sum(reference[net][index] for net in kept) * scale
            total_other = sum(other[net][index] for net in kept) * scale
            print(f"{label:6} {quantity:3} {len(kept):6d} {total_reference:12.1f} {total_other:12.1f} "
                  f"{percent(total_other, total_reference):+8.2f} {median:+9.2f} {quantile(values, 0.95):+8.2f} "
                  f"{differences[worst]:+8.2f}  {worst}")
            for net in sorted(differences, key=lambda net: -abs(differences[net]))[:args.worst]:
                print(f"    {label} {quantity} {net}: {reference[net][index] * scale:.4g} -> "
                      f"{other[net][index] * scale:.4g} {unit} ({differences[net]:+.2f} %)")
            if args.median_limit is not None and abs(median) > args.median_limit:
                print(f"compare_parasitics: FAIL, {label} nets' median {quantity} differs by {median:+.2f} %, "
                      f"limit {args.median_limit} %")
                failed = True
    if only_reference or only_other:
        print(f"compare_parasitics: FAIL, {len(only_reference) + len(only_other)} nets with wires in one file only")
    if failed:
        sys.exit(1)
    print(f"compare_parasitics: ok, {len(reference)} nets compared")


if __name__ == "__main__":
    main()
