#!/usr/bin/env python3
# ----------------------------------------------------------------
# compare_abstracts.py : two releases' abstracts, layer by layer
# ----------------------------------------------------------------
"""Compares two LEF abstracts of the block: the outline and pins, which
must be the same, and the obstruction shapes layer by layer. It fails if
the outline, a pin or a shape on one of the layers given as --kept differs.
"""

import argparse
import sys


def read_abstract(path):
    text = open(path).read()
    start = text.index("\n  OBS")
    end = text.index("\n  END", start)
    shapes, layer = {}, None
    for line in text[start:end].split("\n"):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            shapes.setdefault(layer, set())
        elif words[0] == "RECT":
            shapes[layer].add(tuple(words[1:5]))
    return outline_and_pins(text[:start]), shapes


def outline_and_pins(head):
    """The macro's lines ahead of its first pin, and each pin's lines by
    name. A layout read back from DEF lists its supply pins first, so the
    order of the pins is not compared."""
    lines = head.split("\n")
    first_pin = next((i for i, line in enumerate(lines) if line.startswith("  PIN ")), len(lines))
    pins, name = {}, None
    for line in lines[first_pin:]:
        if line.startswith("  PIN "):
            name = line.split()[1]
            pins[name] = []
        pins[name].append(line)
    lines = [line for line in lines[:first_pin] if not line.startswith("# generated-by")]
    return lines, {name: "\n".join(text) for name, text in pins.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--kept", nargs="*", default=[])
    args = parser.parse_args()

    head_first, first = read_abstract(args.first)
    head_second, second = read_abstract(args.second)
    failed = False
    if head_first == head_second:
        print("compare_abstracts: outline, supply pins and signal pins the same")
    else:
        print("compare_abstracts: FAIL, outline or pins differ")
        failed = True
    for layer in sorted(set(first) | set(second)):
        only_first = len(first.get(layer, set()) - second.get(layer, set()))
        only_second = len(second.get(layer, set()) - first.get(layer, set()))
        if not only_first and not only_second:
            print(f"compare_abstracts: {layer} obstruction the same ({len(first[layer])} shapes)")
            continue
        mark = "FAIL, " if layer in args.kept else ""
        failed |= layer in args.kept
        print(f"compare_abstracts: {mark}{layer} obstruction differs, "
              f"{only_first} shapes only in the first, {only_second} only in the second")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
