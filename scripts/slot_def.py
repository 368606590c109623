#!/usr/bin/env python3
# ----------------------------------------------------------------
# slot_def.py : a routed layout's slot without its cells
# ----------------------------------------------------------------
"""Writes a routed DEF without the instances of one master, and without
their pins in every net, so that a later release whose kit lacks that
macro can be held to the layout's ports, pins and supply grid.

  slot_def.py LAYOUT.def SLOT.def MASTER
"""

import re
import sys


def section(lines, name):
    """First and last line of a DEF section."""
    for index, line in enumerate(lines):
        if line.startswith(f"{name} "):
            if f"END {name}" not in lines[index:]:
                raise ValueError(f"section {name} has no end")
            return index, lines.index(f"END {name}", index)
    raise ValueError(f"no {name} section")


def main():
    source, target, master = sys.argv[1], sys.argv[2], sys.argv[3]
    lines = open(source).read().splitlines()

    # Components of the master
    first, last = section(lines, "COMPONENTS")
    dropped = set()
    components = []
    for line in lines[first + 1:last]:
        words = line.split()
        if words[:1] == ["-"] and words[2] == master:
            dropped.add(words[1])
            continue
        components.append(line)
    kept_components = sum(1 for line in components if line.split()[:1] == ["-"])
    if not dropped:
        raise ValueError(f"{source} has no instance of {master}")
    lines[first:last + 1] = [f"COMPONENTS {kept_components} ;"] + components + ["END COMPONENTS"]

    # Their pins in the nets; the wiring stays
    first, last = section(lines, "NETS")
    connection = re.compile(r"\( (\S+) (\S+) \)")
    removed = 0
    body = []
    for line in lines[first + 1:last]:
        if line.lstrip().startswith(("+", "NEW")):
            body.append(line)
            continue
        def keep(match):
            nonlocal removed
            if match.group(1) in dropped:
                removed += 1
                return ""
            return match.group(0)
        body.append(connection.sub(keep, line))
    lines[first + 1:last] = body

    open(target, "w").write("\n".join(lines) + "\n")
    print(f"slot_def: {target} holds {source} without its {len(dropped)} {master} instances "
          f"and their {removed} net pins")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"slot_def: FAIL, {error}")
        sys.exit(1)
