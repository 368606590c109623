#!/usr/bin/env python3
# ----------------------------------------------------------------
# compare_clock_arrival.py : clock arrival of two layouts' sinks
# ----------------------------------------------------------------
import argparse
import re
import sys

COLUMNS = ["sink", "clock", "kind", "clock_net", "rise_early_ps", "rise_late_ps"]
ARRIVALS = ("rise_early_ps", "rise_late_ps")
WORST = 10
REPORTED = 12


def report(messages):
    for message in messages[:REPORTED]:
        print(f"FAIL  {message}")
    if len(messages) > REPORTED:
        print(f"FAIL  {messages[0].split(':')[0]}: {len(messages) - REPORTED} more like these")
    return len(messages)


def read_table(path):
    """Sinks by name and clock, and the corner and mode of the comment line."""
    sinks = {}
    header = None
    setting = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#"):
            match = re.search(r"mode (\w+), corner (\w+)", line)
            if match:
                setting = {"mode": match.group(1), "corner": match.group(2)}
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            if fields != COLUMNS:
                raise ValueError(f"{path} line {number}: header {fields}, expected {COLUMNS}")
            header = fields
            continue
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{path} line {number}: cannot read {line.strip()!r}")
        row = dict(zip(COLUMNS, fields))
        try:
            for column in ARRIVALS:
                row[column] = float(row[column])
        except ValueError:
            raise ValueError(f"{path} line {number}: arrival is not a number in {line.strip()!r}")
        key = (row["sink"], row["clock"])
        if key in sinks:
            raise ValueError(f"{path} line {number}: {row['sink']} of {row['clock']} listed twice")
        sinks[key] = row
    if not sinks:
        raise ValueError(f"{path} lists no sink")
    if not setting:
        raise ValueError(f"{path} names no mode and corner")
    return sinks, setting


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="clock arrival table of the released layout")
    parser.add_argument("--new", required=True, help="clock arrival table of the fixed layout")
    parser.add_argument("--bound", type=float, default=2.0, help="largest change at a sink, ps")
    arguments = parser.parse_args()

    try:
        old, old_setting = read_table(arguments.old)
        new, new_setting = read_table(arguments.new)
    except (OSError, ValueError) as error:
        print(f"FAIL  input: {error}")
        print("compare_clock_arrival: FAIL, inputs unreadable")
        return 1
    if old_setting != new_setting:
        print(f"FAIL  input: {arguments.old} is mode {old_setting['mode']} at {old_setting['corner']}, "
              f"{arguments.new} mode {new_setting['mode']} at {new_setting['corner']}")
        print("compare_clock_arrival: FAIL, tables of different corners or modes")
        return 1
    corner = f"{new_setting['corner']}, mode {new_setting['mode']}"

    failures = 0
    common = sorted(set(old) & set(new))
    changes = []
    for key in common:
        for column in ARRIVALS:
            changes.append((abs(new[key][column] - old[key][column]), new[key][column] - old[key][column],
                            column, key))
    changes.sort(reverse=True)

    print(f"compare_clock_arrival: {len(common)} sinks in both tables at {corner}, bound {arguments.bound:g} ps")
    print(f"worst {min(WORST, len(changes))} changes")
    print(f"  {'sink':60} {'clock':7} {'arrival':14} {'old ps':>9} {'new ps':>9} {'change':>8}")
    for _size, change, column, key in changes[:WORST]:
        print(f"  {key[0][:60]:60} {key[1]:7} {column.split('_')[1]:14} {old[key][column]:9.3f} {new[key][column]:9.3f} "
              f"{change:+8.3f}")

    failures += report([f"clock arrival: {key[0]} ({key[1]}) {column.split('_')[1]} arrival moved {change:+.3f} ps, "
                        f"bound {arguments.bound:g} ps"
                        for size, change, column, key in changes if size > arguments.bound])
    failures += report([f"clock net: {key[0]} ({key[1]}) moved from {old[key]['clock_net']} to "
                        f"{new[key]['clock_net']}" for key in common if old[key]["clock_net"] != new[key]["clock_net"]])
    failures += report([f"clock arrival: {key[0]} ({key[1]}) of the old table is missing from the new one"
                        for key in sorted(set(old) - set(new))])

    added = sorted(set(new) - set(old))
    print(f"sinks only in the new table: {len(added)}")
    for key in added:
        row = new[key]
        print(f"  {key[0]:60} {key[1]:7} {row['clock_net']:36} {row['rise_early_ps']:9.3f} {row['rise_late_ps']:9.3f}")

    if failures:
        print(f"compare_clock_arrival: FAIL, {failures} findings at {corner}")
        return 1
    worst = changes[0][0] if changes else 0.0
    print(f"compare_clock_arrival: PASS at {corner}, largest change {worst:.3f} ps over {len(common)} sinks, "
          f"{len(added)} new sinks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
