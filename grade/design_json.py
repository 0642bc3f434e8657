#!/usr/bin/env python3
"""Writes the design file of the 1300 MHz grade from that of the first grade.

Usage: design_json.py DESIGN.json OUT.json FOLDER PERIOD_NS FLOW_SDC [RUN ...]

FOLDER holds the patched rtl/ and tb/ of release 1.2, PERIOD_NS is the core period, FLOW_SDC the
layout constraints, and each RUN a plusargs entry of a testbench run that the patches add. Every
testbench run gets the period as +period_ns.
"""

import json
import sys

source, target, folder, period, flow_sdc = sys.argv[1:6]
runs = sys.argv[6:]
design = json.load(open(source))
period_ns = float(period)


def moved(path):
    return f"{folder}/{path}" if path.startswith(("rtl/", "tb/")) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

plusargs = design["bench"]["plusargs"]
for run in runs:
    if run in plusargs:
        sys.exit(f"the run {run} is in {source} already")
    plusargs.append(run)
if any("+period_ns=" in run for run in plusargs):
    sys.exit(f"a run of {source} sets its own period")
design["bench"]["plusargs"] = [f"{run} +period_ns={period}" for run in plusargs]

core = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(core) != 1:
    sys.exit(f"{source} has no single clock on port clk")
core[0]["period_ns"] = period_ns
core[0]["target_ns"] = period_ns
design["flow"]["sdc"] = [flow_sdc]

with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
