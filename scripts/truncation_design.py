#!/usr/bin/env python3
# ----------------------------------------------------------------
# truncation_design.py : sources and design description of release 1.4
# ----------------------------------------------------------------
"""Copies the sources that release 1.3 is built from, as its design
description names them, and writes the design description of the copy.

  copy   SOURCE COPY         copy the folders that hold every file SOURCE
                             names (RTL, bench, model) into COPY
  design SOURCE COPY CONFIG [MACRO]
                             print SOURCE with those files moved to COPY,
                             the layout settings CONFIG and, if given, the
                             store's macro MACRO

Release 1.3's files must all lie in one patched copy (rtl/, model/, tb/
under one folder); any other file stops the script, so the patches of
release 1.4 never land on sources that release 1.3 was not built from.
"""

import json
import os
import shutil
import sys

FOLDERS = ("rtl", "model", "tb")


def named_files(design):
    files = list(design["files"]) + list(design["bench"]["files"]) + [design["model"]]
    files += list(design.get("inc", [])) + list(design["bench"].get("inc", []))
    return files


def source_root(design, source):
    roots = set()
    for path in named_files(design):
        parts = path.split("/")
        if "rtl" in parts or "model" in parts or "tb" in parts:
            index = min(parts.index(f) for f in FOLDERS if f in parts)
            roots.add("/".join(parts[:index]))
        else:
            raise SystemExit(f"truncation_design: {source} names {path}, outside rtl/, model/ and tb/")
    if len(roots) != 1:
        raise SystemExit(f"truncation_design: {source} reads sources from {sorted(roots)}, not from one copy")
    return roots.pop()


def main():
    command, source, copy = sys.argv[1], sys.argv[2], sys.argv[3].rstrip("/")
    design = json.load(open(source))
    root = source_root(design, source)
    for path in named_files(design):
        if not os.path.isfile(path):
            raise SystemExit(f"truncation_design: {path}, named by {source}, is missing")
    if command == "copy":
        for folder in FOLDERS:
            target = f"{copy}/{folder}"
            if os.path.exists(target):
                shutil.rmtree(target)
            shutil.copytree(f"{root}/{folder}", target)
        print(f"truncation_design: copied {', '.join(FOLDERS)} of {root} to {copy}")
        return
    if command != "design":
        raise SystemExit(f"truncation_design: unknown command {command}")
    config = sys.argv[4]
    prefix = f"{root}/" if root else ""

    def moved(path):
        return f"{copy}/{path[len(prefix):]}"

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    design["flow"]["config"] = config
    if len(sys.argv) > 5:
        design["macros"] = [sys.argv[5]]
    json.dump(design, sys.stdout, indent=2)
    print()


main()
