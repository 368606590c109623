#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_macro_census.py : macro instances of netlists and layouts
# ----------------------------------------------------------------
import argparse
import collections
import gzip
import re
import sys

# Netlists and layouts are read as text, never linked, so that an instance
# of a macro whose views are withdrawn from the platform is still counted.
MACRO_PREFIX = "fakeram"
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
STATEMENT = re.compile(r"(?:\\\S+|[^;\\])*;")
INSTANCE = re.compile(rf"\s*({IDENTIFIER})\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?({IDENTIFIER})\s*"
                      r"(?:\[[^\]]*\]\s*)?\(", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "tri0", "tri1", "wand", "wor", "supply0",
                "supply1", "assign", "parameter", "localparam", "defparam", "specparam", "genvar", "integer"}


class Unreadable(Exception):
    pass


def opened(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# ----------------------------------------------------------------
# Readers
# ----------------------------------------------------------------
def block_masters(paths):
    masters = set()
    for path in paths:
        macro = None
        for line in opened(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif macro and words[:1] == ["CLASS"] and words[1:2] == ["BLOCK"]:
                masters.add(macro)
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return masters


def is_macro(master, named):
    return master.startswith(MACRO_PREFIX) or master in named


def netlist_instances(path, named):
    """Instances of every master under the top module, with their paths.
    A module that stands for a macro (a stub) counts as a macro."""
    text = opened(path).read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*|^\s*`[^\n]*", "", text, flags=re.M)
    modules = {}
    for chunk in re.split(r"\bendmodule\b", text):
        if not chunk.strip():
            continue
        statements = STATEMENT.findall(chunk)
        rest = STATEMENT.sub("", chunk).strip()
        if rest or not statements:
            raise Unreadable(f"text outside a statement: {(rest or chunk).strip()[:60]!r}")
        head = re.match(rf"\s*module\s+({IDENTIFIER})", statements[0])
        if not head:
            raise Unreadable(f"a module without its header: {statements[0].strip()[:60]!r}")
        instances = []
        for statement in statements[1:]:
            keyword = re.match(r"\s*(\w+)", statement)
            if keyword and keyword.group(1) in DECLARATIONS:
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise Unreadable(f"unparsed statement in module {head.group(1)}: {statement.strip()[:60]!r}")
            instances.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
        modules[head.group(1).lstrip("\\")] = instances
    if not modules:
        raise Unreadable("no module")

    used = {master for instances in modules.values() for master, _name in instances}
    tops = sorted(set(modules) - used)
    if len(tops) != 1:
        raise Unreadable(f"{len(tops)} top modules ({', '.join(tops[:3])})")

    found = []
    pending = [(tops[0], "")]
    while pending:
        module, prefix = pending.pop()
        for master, name in modules[module]:
            if master in modules and not is_macro(master, named):
                pending.append((master, f"{prefix}{name}/"))
            else:
                found.append((master, prefix + name))
    return tops[0], found


def def_instances(path):
    """Components of a DEF, with the count that its section declares."""
    declared = None
    found = []
    statement = ""
    section = False
    for line in opened(path):
        words = line.split()
        if not section:
            if words[:1] == ["COMPONENTS"]:
                if len(words) < 3 or not words[1].isdigit():
                    raise Unreadable(f"unreadable section header {line.strip()!r}")
                declared = int(words[1])
                section = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            section = False
            break
        statement += " " + line.strip()
        if statement.rstrip().endswith(";"):
            parts = statement.split()
            if parts[:1] != ["-"] or len(parts) < 3:
                raise Unreadable(f"unparsed component {statement.strip()[:60]!r}")
            found.append((parts[2], parts[1].replace("\\", "")))
            statement = ""
    if declared is None:
        raise Unreadable("no COMPONENTS section")
    if section:
        raise Unreadable("COMPONENTS section without its END")
    if statement.strip():
        raise Unreadable(f"unfinished component {statement.strip()[:60]!r}")
    if len(found) != declared:
        raise Unreadable(f"{len(found)} of {declared} components read")
    return found


# ----------------------------------------------------------------
# Census
# ----------------------------------------------------------------
def expectation(text):
    master, _sign, count = text.partition("=")
    if not master or not count.isdigit():
        raise argparse.ArgumentTypeError(f"{text!r} is not MASTER=COUNT")
    return master, int(count)


def main():
    parser = argparse.ArgumentParser(description="macro instances by master")
    parser.add_argument("--expect", type=expectation, action="append", required=True, metavar="MASTER=COUNT")
    parser.add_argument("--forbid", action="append", default=[], metavar="MASTER")
    parser.add_argument("--lef", action="append", default=[], help="LEF file whose CLASS BLOCK masters are macros")
    parser.add_argument("files", nargs="+", help="netlists (.v) and layouts (.def)")
    arguments = parser.parse_args()

    expected = dict(arguments.expect)
    clash = sorted(set(expected) & set(arguments.forbid))
    if clash or len(expected) != len(arguments.expect):
        print(f"check_macro_census: FAIL, a master is expected twice or both expected and forbidden "
              f"({', '.join(clash) or 'repeated --expect'})")
        return 1
    try:
        blocks = block_masters(arguments.lef)
    except OSError as error:
        print(f"check_macro_census: FAIL, cannot read the LEF files: {error}")
        return 1
    named = set(expected) | set(arguments.forbid) | blocks

    failed = []
    for path in arguments.files:
        try:
            if re.search(r"\.v(\.gz)?$", path):
                top, instances = netlist_instances(path, named)
                kind = f"netlist, top {top}"
            elif re.search(r"\.def(\.gz)?$", path):
                instances = def_instances(path)
                kind = "layout"
            else:
                raise Unreadable("neither a netlist (.v) nor a layout (.def)")
        except (OSError, UnicodeDecodeError, EOFError, Unreadable) as error:
            print(f"FAIL  {path}: cannot count its macros: {error}")
            failed.append(path)
            continue

        macros = collections.defaultdict(list)
        for master, name in instances:
            if is_macro(master, named):
                macros[master].append(name)
        print(f"      {path}: {kind}, {len(instances)} instances, {sum(map(len, macros.values()))} macros")

        verdicts = []
        for master, count in expected.items():
            found = len(macros.get(master, []))
            verdicts.append((found == count, f"{master} {found}, expected {count}"))
        for master in arguments.forbid:
            found = macros.get(master, [])
            verdicts.append((not found, f"{master} {len(found)}, forbidden"
                             + (f" ({', '.join(found[:3])})" if found else "")))
        for master in sorted(set(macros) - set(expected) - set(arguments.forbid)):
            found = macros[master]
            verdicts.append((False, f"{master} {len(found)}, not expected ({', '.join(found[:3])})"))
        for ok, message in verdicts:
            print(f"{'ok   ' if ok else 'FAIL '} {path}: {message}")
        if not all(ok for ok, _message in verdicts):
            failed.append(path)

    wanted = ", ".join(f"{count} {master}" for master, count in expected.items())
    if failed:
        print(f"check_macro_census: FAIL, {len(failed)} of {len(arguments.files)} files miss the census of {wanted} "
              f"and no other macro ({', '.join(failed[:3])})")
        return 1
    print(f"check_macro_census: ok, {wanted} and no other macro in each of {len(arguments.files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
