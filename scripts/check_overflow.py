#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_overflow.py : global-route overflow after repair
# ----------------------------------------------------------------
"""check_overflow.py GRT.log --max TRACKS

The global route stage reports its overflow (GRT-9010) before and after
timing repair; the last report is the layout's. It must not pass --max.
"""

import argparse
import re
import sys

PATTERN = re.compile(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--max", type=int, required=True)
    args = parser.parse_args()
    try:
        reports = [PATTERN.search(line) for line in open(args.log)]
    except OSError as error:
        print(f"check_overflow: FAIL, cannot read {args.log}: {error}")
        return 1
    reports = [match for match in reports if match]
    if not reports:
        print(f"check_overflow: FAIL, no overflow report (GRT-9010) in {args.log}")
        return 1
    edges, tracks = (int(value) for value in reports[-1].groups())
    if tracks > args.max:
        print(f"check_overflow: FAIL, {tracks} tracks over capacity on {edges} edges after repair, above {args.max}")
        return 1
    print(f"check_overflow: PASS, {tracks} tracks over capacity on {edges} edges after repair, at most {args.max}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
