#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_recovery.py : release 1.5's cuts against release 1.4
# ----------------------------------------------------------------
"""Compares a layout with the release it recovers from.

  check_recovery.py --def NEW.def --base OLD.def --lef LEF.. [--report report.json --base-power MW]
  check_recovery.py ... --more-pct P --slvt-max N [--rise-pct P]

Standard cells are all components but macros, tap, fill and decap cells
and spares (spare_*). The layout passes when it has at least --fewer
standard cells less than the base, no more standard-cell area, and no
more SLVT cells; with --report, when its standard-cell power
(power_mw - macro_power_mw) is at least --cut percent below --base-power.

A derivative of the base is held to bounds above it instead: at most
--more-pct percent more standard cells, at most --slvt-max SLVT cells,
and with --report a standard-cell power at most --rise-pct percent above
--base-power. Its area is reported without a bound.
"""

import argparse
import json
import re
import sys

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"spare_\w+")


def macro_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = float(words[1]) * float(words[3])
            elif words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return sizes


def standard_cells(path, sizes):
    count = slvt = 0
    area = 0.0
    declared = parsed = 0
    section = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            declared = int(words[1])
            section = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif section and words[:1] == ["-"]:
            parsed += 1
            name, master = words[1], words[2]
            if master.startswith("fakeram") or PHYSICAL.match(master) or SPARE.fullmatch(name):
                continue
            if master not in sizes:
                raise ValueError(f"no LEF size for {master}")
            count += 1
            area += sizes[master]
            slvt += master.endswith("_ASAP7_75t_SL")
    if not declared or parsed != declared:
        raise ValueError(f"{parsed} of {declared} components read")
    return count, area, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--fewer", type=int, default=1500)
    parser.add_argument("--report")
    parser.add_argument("--base-power", type=float)
    parser.add_argument("--cut", type=float, default=8.0)
    parser.add_argument("--more-pct", type=float)
    parser.add_argument("--slvt-max", type=int)
    parser.add_argument("--rise-pct", type=float)
    args = parser.parse_args()
    derivative = args.more_pct is not None
    if derivative and (args.slvt_max is None or (args.report and args.rise_pct is None)):
        print("check_recovery: FAIL, --more-pct needs --slvt-max, and --rise-pct with --report")
        return 1

    try:
        sizes = macro_sizes(args.lef)
        new = standard_cells(args.layout, sizes)
        old = standard_cells(args.base, sizes)
    except (OSError, ValueError, IndexError) as error:
        print(f"check_recovery: FAIL, cannot read the layouts: {error}")
        return 1

    failed = False
    if derivative:
        most = int(old[0] * (1 + args.more_pct / 100))
        rows = [("standard cells", new[0], old[0], new[0] <= most, f"at most {most} ({args.more_pct:g}% above)"),
                ("standard-cell area (um2)", round(new[1], 1), round(old[1], 1), True, "reported"),
                ("SLVT cells", new[2], old[2], new[2] <= args.slvt_max, f"at most {args.slvt_max}")]
    else:
        rows = [("standard cells", new[0], old[0], new[0] <= old[0] - args.fewer, f"at least {args.fewer} fewer"),
                ("standard-cell area (um2)", round(new[1], 1), round(old[1], 1), new[1] <= old[1], "not above"),
                ("SLVT cells", new[2], old[2], new[2] <= old[2], "not above")]

    if args.report:
        try:
            figures = json.load(open(args.report))["figures"]
            power = figures["power_mw"] - figures["macro_power_mw"]
        except (OSError, ValueError, KeyError) as error:
            print(f"check_recovery: FAIL, no power figures in {args.report}: {error}")
            return 1
        if args.base_power is None:
            print("check_recovery: FAIL, --report needs --base-power")
            return 1
        if derivative:
            bound = args.base_power * (1 + args.rise_pct / 100)
            rule = f"at most {bound:.3f} ({args.rise_pct:g}% above)"
        else:
            bound = args.base_power * (1 - args.cut / 100)
            rule = f"at most {bound:.3f} ({args.cut:g}% below)"
        rows.append(("standard-cell power (mW)", round(power, 3), args.base_power, power <= bound, rule))

    print(f"{'figure':28s} {'layout':>12s} {'base':>12s}  bound")
    for figure, value, base, ok, bound in rows:
        print(f"{figure:28s} {value:>12} {base:>12}  {bound}  {'ok' if ok else 'FAIL'}")
        failed |= not ok
    if failed:
        print(f"check_recovery: FAIL, {args.layout} misses a target against {args.base}")
        return 1
    print(f"check_recovery: PASS, {args.layout} against {args.base}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
