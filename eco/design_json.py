#!/usr/bin/env python3
"""Writes the design file of the ECO: design.json with the patched RTL and testbench copies.

Usage: design_json.py DESIGN.json OUT.json FOLDER [RUN ...], where FOLDER holds the patched rtl/
and tb/, and each RUN is a plusargs entry of a testbench run that the patch adds.
"""

import json
import sys

source, target, folder = sys.argv[1:4]
runs = sys.argv[4:]
design = json.load(open(source))


def moved(path):
    return f"{folder}/{path}" if path.startswith(("rtl/", "tb/")) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
for run in runs:
    if run in design["bench"]["plusargs"]:
        sys.exit(f"the run {run} is in {source} already")
    design["bench"]["plusargs"].append(run)
with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
