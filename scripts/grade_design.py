#!/usr/bin/env python3
# ----------------------------------------------------------------
# grade_design.py : design description of a speed grade
# ----------------------------------------------------------------
"""Writes the design description of a speed grade from a release's own."""

import argparse
import json

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source", help="design description of the release that the grade lays out")
parser.add_argument("--clock", required=True, help="PORT=PERIOD_NS of the faster clock")
parser.add_argument("--sdc", required=True, help="the grade's constraints")
parser.add_argument("--config", required=True, help="the grade's layout settings")
arguments = parser.parse_args()

port, period = arguments.clock.split("=")
design = json.load(open(arguments.source))
clocks = [clock for clock in design["clocks"] if clock["port"] == port]
if len(clocks) != 1:
    raise SystemExit(f"grade_design: {arguments.source} has no clock {port}")
clocks[0]["period_ns"] = float(period)
clocks[0]["target_ns"] = float(period)
design["flow"] = {"config": arguments.config, "sdc": [arguments.sdc]}
print(json.dumps(design, indent=2))
