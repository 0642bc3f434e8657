#!/usr/bin/env python3
"""Splits sign-off's power of each instance (power/instances.tsv) by kind of cell and by threshold.

Usage: power_split.py INSTANCES.tsv [INSTANCES.tsv ...], one column of mW for each file.
"""

import csv
import sys


def kind(name, cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "SRAM macros"
    if cell.startswith("ICG") or name.startswith(("clkbuf", "clkload")) or "clock_gate" in name \
            or name.startswith(("lead_", "clknet")):
        return "clock tree and gates"
    if cell.startswith(("SDF", "DFF")):
        return "flip-flops"
    if cell.startswith(("FILLER", "DECAP", "TAP")):
        return "fill and taps"
    return "logic and buffers"


def split(path):
    totals = {}
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            group = kind(row["instance"], row["cell"])
            dynamic = (float(row["internal_w"]) + float(row["switching_w"])) * 1e3
            leakage = float(row["leakage_w"]) * 1e3
            totals[group + ", dynamic"] = totals.get(group + ", dynamic", 0.0) + dynamic
            vt = "SLVT" if row["cell"].endswith("_SL") else "LVT"
            if not row["cell"].startswith(("fakeram", "fakeregfile")):
                totals["leakage, " + vt] = totals.get("leakage, " + vt, 0.0) + leakage
            else:
                totals["SRAM macros, dynamic"] += leakage
    totals["total"] = sum(value for key, value in totals.items())
    return totals


if len(sys.argv) < 2:
    sys.exit(__doc__)
columns = [split(path) for path in sys.argv[1:]]
keys = sorted({key for column in columns for key in column}, key=lambda key: (key == "total", key))
for key in keys:
    print(f"{key:36s}" + "".join(f"{column.get(key, 0.0):10.2f}" for column in columns))
