#!/usr/bin/env python3
# ----------------------------------------------------------------
# spare_group_removed.py : routed DEF without one spare group
# ----------------------------------------------------------------
# Test damage for the spare check. The layout is rewritten in place, so
# give it the copy's path and never the real build's.
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--group", default="b2w", help="spare group to remove")
    parser.add_argument("layout", help="routed DEF, changed in place")
    arguments = parser.parse_args()

    prefix = f"spare_{arguments.group}_"
    token = re.compile(rf" \( {prefix}\w+ \S+ \)")
    tie_nets = {prefix + "lo", prefix + "hi"}

    # Components, pin connections and the group's own tie nets, each
    # whole statement up to its semicolon
    kept = []
    section = None
    dropping = False
    components = connections = nets = 0
    for line in open(arguments.layout):
        words = line.split()
        if dropping:
            dropping = not line.rstrip().endswith(";")
            continue
        if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS" and words[:1] == ["-"] and words[1].startswith(prefix):
            components += 1
            dropping = not line.rstrip().endswith(";")
            continue
        elif section == "NETS" and words[:1] == ["-"] and words[1] in tie_nets:
            nets += 1
            dropping = not line.rstrip().endswith(";")
            continue
        elif section == "NETS":
            line, count = token.subn("", line)
            connections += count
        kept.append(line)

    if components == 0:
        print(f"spare_group_removed: {arguments.layout} has no group {arguments.group}")
        return 1

    for number, line in enumerate(kept):
        words = line.split()
        if words[:1] == ["COMPONENTS"] and len(words) == 3:
            kept[number] = f"COMPONENTS {int(words[1]) - components} ;\n"
        elif words[:1] == ["NETS"] and len(words) == 3:
            kept[number] = f"NETS {int(words[1]) - nets} ;\n"

    partial = arguments.layout + ".partial"
    with open(partial, "w") as stream:
        stream.writelines(kept)
    os.replace(partial, arguments.layout)
    print(f"spare_group_removed: group {arguments.group} removed, {components} components, its {nets} tie nets "
          f"and {connections} pin connection{'s' * (connections != 1)} on other nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
