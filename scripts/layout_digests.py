#!/usr/bin/env python3
# ----------------------------------------------------------------
# layout_digests.py : DEF and GDS layer digests of a layout
# ----------------------------------------------------------------
# Runs in a Python that has the klayout module ($PYTHON_EXE).
import argparse
import concurrent.futures
from concurrent.futures.process import BrokenProcessPool
import hashlib
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

GENERATOR = "scripts/layout_digests.py"
WORKERS = 4
CHUNK = 1 << 20

# ----------------------------------------------------------------
# Layers that a metal-only fix may change
# ----------------------------------------------------------------
# GDS numbers of the ASAP7 platform's LEF/DEF layer map, in the
# <layer-map> of KLayout/asap7.lyt (build/platform, copied from
# $FLOW_HOME/platforms/asap7), which the flow's GDS merge writes with.
# Only the drawing datatype 0 is a mask. The pin (251) and label (2)
# datatypes come from cells and ports, which the fix keeps.
METAL_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
VIA_LAYERS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}
FIX_LAYERS = {(number, 0) for number in list(METAL_LAYERS.values()) + list(VIA_LAYERS.values())}

TECH_FILES = ("KLayout/asap7.lyt", "KLayout/asap7.lyp")


# ----------------------------------------------------------------
# Digests
# ----------------------------------------------------------------
def file_digests(path):
    """sha256 and md5 of a file, the md5 being what release notes quote."""
    sha256 = hashlib.sha256()
    md5 = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(CHUNK), b""):
            sha256.update(block)
            md5.update(block)
    return sha256.hexdigest(), md5.hexdigest()


def shape_key(shape, transform):
    """Text of one shape in top-cell coordinates, the same whatever way it was stored."""
    if shape.is_text():
        return "T" + str(shape.text.transformed(transform))
    if shape.is_box():
        return "B" + str(shape.box.transformed(transform))
    polygon = shape.polygon
    if polygon is None:
        return "?" + str(shape)
    polygon = polygon.transformed(transform)
    if polygon.is_box():
        return "B" + str(polygon.bbox())
    return "P" + str(polygon)


# The layout is read once and shared with the workers, which are forked
# from this process and only read it.
LAYOUT = None


def read_gds(gds):
    global LAYOUT
    LAYOUT = db.Layout()
    LAYOUT.read(gds)
    tops = LAYOUT.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{gds} has {len(tops)} top cells, expected one")
    return tops[0]


def layer_digest(key):
    """Shape count and digest of one (layer, datatype) in the flattened top cell.

    Every shape is reduced to a 16-byte hash of its key, and the sorted
    hashes are digested, so that the file's order and hierarchy do not
    count. Properties (net and instance names) are left out.
    """
    top = LAYOUT.top_cell()
    index = next(li for li in LAYOUT.layer_indexes()
                 if (LAYOUT.get_info(li).layer, LAYOUT.get_info(li).datatype) == key)
    iterator = db.RecursiveShapeIterator(LAYOUT, top, index)
    iterator.shape_flags = db.Shapes.SAll
    hashes = []
    while not iterator.at_end():
        text = shape_key(iterator.shape(), iterator.trans())
        hashes.append(hashlib.blake2b(text.encode(), digest_size=16).digest())
        iterator.next()
    hashes.sort()
    return key, (len(hashes), hashlib.sha256(b"".join(hashes)).hexdigest())


def flat_sizes(top):
    """Shape count of every layer in the flattened top cell, from the hierarchy."""
    placements = {top.cell_index(): 1}
    for cell_index in LAYOUT.each_cell_top_down():
        count = placements.get(cell_index, 0)
        if not count:
            continue
        for instance in LAYOUT.cell(cell_index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.size()
    sizes = {}
    for li in LAYOUT.layer_indexes():
        info = LAYOUT.get_info(li)
        sizes[(info.layer, info.datatype)] = sum(LAYOUT.cell(c).shapes(li).size() * n for c, n in placements.items())
    return sizes


def gds_digests(gds):
    """Digests of every layer, the largest layers handed to the workers first."""
    top = read_gds(gds)
    sizes = flat_sizes(top)
    order = sorted(sizes, key=lambda key: -sizes[key])
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(max_workers=WORKERS, mp_context=context) as pool:
        results = dict(pool.map(layer_digest, order))
    for key, (count, _digest) in results.items():
        if count != sizes[key]:
            raise RuntimeError(f"layer {key[0]}/{key[1]}: {count} shapes walked, {sizes[key]} in the hierarchy")
    return top.name, LAYOUT.dbu, results


# ----------------------------------------------------------------
# Digest file
# ----------------------------------------------------------------
def write_record(path, def_path, gds_path, def_digests, top, dbu, layers):
    rule = "# " + "-" * 64
    lines = [
        rule,
        f"# {os.path.basename(path)} : layout digests, generated file",
        rule,
        f"# Generated by {GENERATOR} from",
        f"#   {def_path}",
        f"#   {gds_path}",
        "# Do not edit: write it again with the generator.",
        "",
        f"def_sha256  {def_digests[0]}",
        f"def_md5     {def_digests[1]}",
        f"gds_top     {top}",
        f"gds_dbu     {dbu:g}",
        "",
        "# layer  shapes  sha256 of the sorted shape hashes",
    ]
    for (layer, datatype), (count, digest) in sorted(layers.items()):
        lines.append(f"layer {layer}/{datatype:<5} {count:9d}  {digest}")
    partial = path + ".partial"
    with open(partial, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(partial, path)


def read_record(path):
    record = {"layers": {}}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("def_sha256", "def_md5", "gds_top", "gds_dbu") and len(words) == 2:
            record[words[0]] = words[1]
        elif words[0] == "layer" and len(words) == 4 and re.fullmatch(r"\d+/\d+", words[1]):
            layer, datatype = map(int, words[1].split("/"))
            record["layers"][(layer, datatype)] = (int(words[2]), words[3])
        else:
            raise ValueError(f"{path} line {number}: cannot read {line.strip()!r}")
    for field in ("def_sha256", "def_md5", "gds_top", "gds_dbu"):
        if field not in record:
            raise ValueError(f"{path} has no {field} line")
    if not record["layers"]:
        raise ValueError(f"{path} records no layer")
    return record


# ----------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------
def platform_dir():
    for candidate in (os.environ.get("PLATFORM_DIR"), "build/platform",
                      os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")):
        if candidate and os.path.isfile(os.path.join(candidate, TECH_FILES[0])):
            return candidate
    raise FileNotFoundError("no ASAP7 platform with KLayout/asap7.lyt (set PLATFORM_DIR)")


def layer_names():
    """Names of the LEF/DEF layer map, then the display names of the layer properties."""
    base = platform_dir()
    names = {}
    tech = open(os.path.join(base, TECH_FILES[0])).read()
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", tech):
        names.setdefault((int(layer), int(datatype)), name)
    properties = open(os.path.join(base, TECH_FILES[1])).read()
    for layer, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", properties):
        names.setdefault((int(layer), int(datatype)), name)
    return names


# ----------------------------------------------------------------
# Commands
# ----------------------------------------------------------------
def command_record(arguments):
    start = time.time()
    def_digests = file_digests(arguments.def_path)
    top, dbu, layers = gds_digests(arguments.gds)
    write_record(arguments.out, arguments.def_path, arguments.gds, def_digests, top, dbu, layers)
    shapes = sum(count for count, _digest in layers.values())
    print(f"layout_digests: recorded {len(layers)} layers, {shapes} shapes and the DEF digest "
          f"in {arguments.out} ({time.time() - start:.0f} s)")
    return 0


def compare_header(record, top, dbu, failures):
    if record["gds_top"] != top:
        failures.append(f"top cell {top}, recorded {record['gds_top']}")
    if float(record["gds_dbu"]) != dbu:
        failures.append(f"database unit {dbu:g}, recorded {record['gds_dbu']}")


def command_check(arguments):
    start = time.time()
    record = read_record(arguments.digests)
    failures = []
    sha256, md5 = file_digests(arguments.def_path)
    if (sha256, md5) == (record["def_sha256"], record["def_md5"]):
        print(f"layout_digests: ok    DEF sha256 {sha256[:16]} (md5 {md5}) equals the record")
    else:
        failures.append(f"DEF {arguments.def_path}: sha256 {sha256[:16]}, md5 {md5} differ from "
                        f"the recorded {record['def_sha256'][:16]}, {record['def_md5']}")
    top, dbu, layers = gds_digests(arguments.gds)
    compare_header(record, top, dbu, failures)
    names = layer_names()
    equal = 0
    for key in sorted(set(layers) | set(record["layers"])):
        label = f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}"
        if key not in layers:
            failures.append(f"layer {label} is recorded with {record['layers'][key][0]} shapes but missing")
        elif key not in record["layers"]:
            failures.append(f"layer {label} with {layers[key][0]} shapes is not in the record")
        elif layers[key] != record["layers"][key]:
            failures.append(f"layer {label} differs: {record['layers'][key][0]} shapes recorded, "
                            f"{layers[key][0]} now")
        else:
            equal += 1
    for failure in failures:
        print(f"layout_digests: FAIL  {failure}")
    if failures:
        print(f"layout_digests: FAIL, {len(failures)} differences from {arguments.digests}")
        return 1
    print(f"layout_digests: ok    all {equal} GDS layers equal the record "
          f"({sum(c for c, _d in layers.values())} shapes, {time.time() - start:.0f} s)")
    return 0


def command_masks(arguments):
    start = time.time()
    record = read_record(arguments.digests)
    top, dbu, layers = gds_digests(arguments.gds)
    failures = []
    compare_header(record, top, dbu, failures)
    names = layer_names()
    rows = []
    for key in sorted(set(layers) | set(record["layers"])):
        before = record["layers"].get(key, (None, None))
        after = layers.get(key, (None, None))
        if before == after:
            continue
        state = "changed" if None not in (before[0], after[0]) else ("new" if before[0] is None else "missing")
        allowed = key in FIX_LAYERS
        rows.append((names.get(key, "unnamed"), f"{key[0]}/{key[1]}", before[0], after[0], state, allowed))

    lines = [f"# layers of {arguments.gds} that differ from {arguments.digests}",
             "\t".join(("layer", "gds", "shapes_before", "shapes_after", "state", "allowed"))]
    for name, number, before, after, state, allowed in rows:
        lines.append("\t".join((name, number, "-" if before is None else str(before),
                                "-" if after is None else str(after), state, "yes" if allowed else "no")))
    if not rows:
        lines.append("# no layer differs")
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")

    for name, number, before, after, state, allowed in rows:
        counts = f"{'-' if before is None else before} -> {'-' if after is None else after} shapes"
        if allowed:
            print(f"layout_digests: ok    {name} {number} {state}, {counts}")
        else:
            failures.append(f"mask {name} {number} {state}, {counts}, outside M1 to M7 and V1 to V6")
    for failure in failures:
        print(f"layout_digests: FAIL  {failure}")
    elapsed = f"{time.time() - start:.0f} s"
    if failures:
        print(f"layout_digests: FAIL, {len(failures)} findings against {arguments.digests} ({elapsed})")
        return 1
    if rows:
        print(f"layout_digests: ok    {len(rows)} layers differ, all of them M1 to M7 or V1 to V6 ({elapsed})")
    else:
        print(f"layout_digests: ok    no layer differs from {arguments.digests} ({elapsed})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    record = commands.add_parser("record", help="write the digests of a DEF and its GDS")
    record.add_argument("--def", dest="def_path", required=True)
    record.add_argument("--gds", required=True)
    record.add_argument("--out", required=True)

    check = commands.add_parser("check", help="a layout against its recorded digests")
    check.add_argument("--digests", required=True)
    check.add_argument("--def", dest="def_path", required=True)
    check.add_argument("--gds", required=True)

    masks = commands.add_parser("masks", help="GDS layers that differ from the recorded digests")
    masks.add_argument("--digests", required=True)
    masks.add_argument("--gds", required=True)
    masks.add_argument("--out", help="list of the differing layers (TSV)")

    arguments = parser.parse_args()
    handlers = {"record": command_record, "check": command_check, "masks": command_masks}
    try:
        return handlers[arguments.command](arguments)
    except (OSError, ValueError, RuntimeError, KeyError, BrokenProcessPool) as error:
        print(f"layout_digests: FAIL  cannot run {arguments.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
