#!/usr/bin/env python3
# ----------------------------------------------------------------
# compare_models.py : two releases' timing models at sampled arcs
# ----------------------------------------------------------------
"""Compares the model values that make handoff sampled for two releases
(work/compare_CORNER.txt): the same port, arc, edge, clock and table
point in both, and prints the largest change and where it lies."""

import argparse
import sys


# A sample is keyed by its arc and its place among that arc's table
# points, since an output's first load point is its own pin capacitance,
# which the ECO's wires may change.
def read_samples(path):
    samples, seen = {}, {}
    for line in open(path).read().splitlines()[1:]:
        words = line.split()
        if len(words) < 6 or words[5] == "-":
            continue
        arc = tuple(words[:4])
        seen[arc] = seen.get(arc, 0) + 1
        samples[arc + (seen[arc], words[4])] = float(words[5])
    return samples


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("corner")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    first, second = read_samples(args.first), read_samples(args.second)
    first = {key[:5]: (value, key[5]) for key, value in first.items()}
    second = {key[:5]: (value, key[5]) for key, value in second.items()}
    shared = sorted(set(first) & set(second))
    if not shared:
        sys.exit(f"compare_models: FAIL, no sampled arc in both {args.first} and {args.second}")
    changes = sorted(((abs(second[key][0] - first[key][0]), key) for key in shared), reverse=True)
    largest, key = changes[0]
    changed = sum(1 for change, _ in changes if change >= 0.05)
    print(f"compare_models: {args.corner} {len(shared)} sampled values in both models, {changed} changed "
          f"by 0.05 ps or more, largest {second[key][0] - first[key][0]:+.2f} ps "
          f"({key[0]} {key[1]} {key[2]} at {first[key][1]}), {len(set(first) ^ set(second))} in one model only")


if __name__ == "__main__":
    main()
