#!/usr/bin/env python3
"""Writes a design file whose testbench runs carry one more plusarg.

Usage: bench_runs.py DESIGN.json OUT.json PLUSARG [--test NAME]

Every run of DESIGN.json, or with --test only the runs of that test (+test=NAME), gets PLUSARG
appended; the other runs are dropped. It fails when no run is left or when a run sets PLUSARG's
name already.
"""

import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("out")
parser.add_argument("plusarg")
parser.add_argument("--test")
args = parser.parse_args()

if not args.plusarg.startswith("+") or "=" not in args.plusarg:
    sys.exit(f"not a plusarg with a value: {args.plusarg}")
name = args.plusarg.split("=", 1)[0] + "="
design = json.load(open(args.design))
runs = []
for run in design["bench"]["plusargs"]:
    words = run.split()
    if args.test and f"+test={args.test}" not in words:
        continue
    if any(word.startswith(name) for word in words):
        sys.exit(f"the run '{run}' of {args.design} sets {name} already")
    runs.append(f"{run} {args.plusarg}")
if not runs:
    sys.exit(f"no run of {args.design} is left")
design["bench"]["plusargs"] = runs
pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"{args.out}: {len(runs)} runs with {args.plusarg}")
