#!/usr/bin/env python3
# ----------------------------------------------------------------
# instance_count.py : instances of a layout by kind
# ----------------------------------------------------------------
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    if len(sys.argv) != 2:
        print("usage: instance_count.py LAYOUT.def")
        return 1
    counts = {"macros": 0, "physical": 0, "logic": 0}
    declared = None
    inside = False
    for line in open(sys.argv[1]):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            declared = int(words[1])
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[:1] == ["-"]:
            master = words[2]
            if master.startswith("fakeram"):
                counts["macros"] += 1
            elif PHYSICAL.match(master):
                counts["physical"] += 1
            else:
                counts["logic"] += 1
    total = sum(counts.values())
    if declared is None or total != declared:
        print(f"instance_count: FAIL, read {total} components of {declared} declared")
        return 1
    print(f"instance_count: {total} instances, {total - counts['physical']} without fill, tap and decap cells "
          f"({counts['logic']} standard cells and {counts['macros']} macros), {counts['physical']} fill, tap and decap")
    return 0


if __name__ == "__main__":
    sys.exit(main())
