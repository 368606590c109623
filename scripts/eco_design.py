#!/usr/bin/env python3
# ----------------------------------------------------------------
# eco_design.py : design description of a patched copy
# ----------------------------------------------------------------
"""Writes design.json for a patched copy of rtl/, model/ and tb/."""

import json
import sys

source, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    if path.split("/")[0] in ("rtl", "model", "tb"):
        return f"{copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
