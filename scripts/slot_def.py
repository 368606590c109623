#!/usr/bin/env python3
# ----------------------------------------------------------------
# slot_def.py : a routed layout's slot without its cells
# ----------------------------------------------------------------
"""Writes the slot of a routed DEF: outline, rows, tracks, pins, blockages
and supply wiring as they are, with no component and with each signal net
reduced to its block pins.

  slot_def.py LAYOUT.def SLOT.def

A later release whose kit lacks one of the layout's macros can then be
held to the layout's ports, pins and supply grid without linking it.
"""

import re
import sys


def statements(lines):
    """Net statements of a NETS section, each as its list of lines."""
    current = []
    for line in lines:
        current.append(line)
        if line.rstrip().endswith(";"):
            yield current
            current = []
    if current:
        raise ValueError("a net statement has no closing ';'")


def main():
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().splitlines()
    out = []
    index = 0
    components = nets = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("COMPONENTS "):
            end = lines.index("END COMPONENTS", index)
            components = int(line.split()[1])
            out += ["COMPONENTS 0 ;", "END COMPONENTS"]
            index = end + 1
            continue
        if line.startswith("NETS "):
            end = lines.index("END NETS", index)
            kept = []
            for statement in statements(lines[index + 1:end]):
                text = " ".join(part.strip() for part in statement)
                name = re.match(r"- (\S+)", text)
                pins = re.findall(r"\( PIN (\S+) \)", text)
                if not name:
                    raise ValueError(f"unread net statement: {text[:80]}")
                nets += 1
                if pins:
                    kept.append(f"    - {name.group(1)} " + " ".join(f"( PIN {pin} )" for pin in pins)
                                + (" + USE SIGNAL" if "+ USE SIGNAL" in text else "") + " ;")
            if nets != int(line.split()[1]):
                raise ValueError(f"{nets} nets read, {line.split()[1]} declared")
            out += [f"NETS {len(kept)} ;"] + kept + ["END NETS"]
            index = end + 1
            continue
        out.append(line)
        index += 1
    if not components or not nets:
        raise ValueError(f"{source} has no COMPONENTS or NETS section")
    open(target, "w").write("\n".join(out) + "\n")
    print(f"slot_def: {target} holds {source} without its {components} components, "
          f"and {nets} nets reduced to their pins")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"slot_def: FAIL, {error}")
        sys.exit(1)
