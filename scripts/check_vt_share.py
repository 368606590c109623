#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_vt_share.py : threshold flavour shares of a layout
# ----------------------------------------------------------------
import argparse
import re
import sys

SLVT_LIMIT_PCT = 32.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
MACROS = ("fakeram_256x128",)
SPARE = re.compile(r"spare_\w+")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", action="append",
                        help=f"macro master left out of the count ({MACROS[0]} unless given)")
    parser.add_argument("layout", help="DEF of the layout")
    arguments = parser.parse_args()
    path = arguments.layout
    macro_masters = tuple(arguments.macro or MACROS)

    counts = {flavour: 0 for flavour in FLAVOURS}
    spares = {flavour: 0 for flavour in FLAVOURS}
    physical = macros = declared = parsed = 0
    unknown = []
    section = False
    try:
        for line in open(path):
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                declared = int(words[1])
                section = True
            elif words[:2] == ["END", "COMPONENTS"]:
                section = False
            elif section and words[:1] == ["-"]:
                parsed += 1
                master = words[2]
                match = re.fullmatch(r"\w+_ASAP7_75t_(L|R|SL)", master)
                if master in macro_masters:
                    macros += 1
                elif match and PHYSICAL.match(master):
                    physical += 1
                elif match:
                    counts[match.group(1)] += 1
                    if SPARE.fullmatch(words[1]):
                        spares[match.group(1)] += 1
                else:
                    unknown.append(master)
    except (OSError, IndexError, ValueError) as error:
        print(f"check_vt_share: FAIL, cannot read {path}: {error}")
        return 1

    if declared == 0 or parsed != declared or unknown:
        print(f"check_vt_share: FAIL, {parsed} of {declared} components read from {path}"
              + (f", unknown masters {sorted(set(unknown))[:3]}" if unknown else ""))
        return 1

    # Tap, fill and decap cells carry no logic and are left out, which
    # gives the higher SLVT share. Spare cells are counted once with the
    # rest and once apart, and both shares must keep to the limit.
    shares = [("", counts)]
    if sum(spares.values()):
        shares.append((" without spares", {flavour: counts[flavour] - spares[flavour] for flavour in FLAVOURS}))
    verdict = 0
    for label, table in shares:
        total = sum(table.values())
        print(f"{'flavour':8} {'cells':>7} {'share':>7}{label}")
        for flavour, name in FLAVOURS.items():
            print(f"{name:8} {table[flavour]:7d} {100.0 * table[flavour] / total:6.1f}%")
        print(f"{'total':8} {total:7d}   ({physical} tap, fill and decap cells and {macros} macros left out)")
        share = 100.0 * table["SL"] / total
        if share > SLVT_LIMIT_PCT:
            print(f"check_vt_share: FAIL, SLVT {share:.1f}% of standard cells{label}, limit {SLVT_LIMIT_PCT:.0f}%")
            verdict = 1
        else:
            print(f"check_vt_share: ok, SLVT {share:.1f}% of standard cells{label}, limit {SLVT_LIMIT_PCT:.0f}%")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
