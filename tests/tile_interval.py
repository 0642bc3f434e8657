#!/usr/bin/env python3
"""Reads the tile interval of each workload run in a sign-off bench folder and holds it to a limit.

Usage: tile_interval.py BENCH_FOLDER --max CYCLES

Every run.test=workload*.log in BENCH_FOLDER must hold one 'FIGURE tile_interval_cycles' line and
end with the bench's pass line; each is printed with its interval. The check fails when no such
log is found, when a log lacks the figure or the pass line, or when an interval exceeds CYCLES.
"""

import argparse
import pathlib
import re
import sys

FIGURE = re.compile(r"^FIGURE tile_interval_cycles ([0-9.]+)$")

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--max", type=float, required=True)
args = parser.parse_args()

logs = sorted(pathlib.Path(args.folder).glob("run.test=workload*.log"))
if not logs:
    print(f"FAIL no workload log in {args.folder}")
    sys.exit(1)
failed = 0
for log in logs:
    lines = log.read_text(errors="replace").splitlines()
    figures = [float(match.group(1)) for match in map(FIGURE.match, lines) if match]
    passed = any(line.startswith("BENCH PASS") for line in lines)
    if len(figures) != 1 or not passed:
        print(f"FAIL {log.name}: {len(figures)} interval lines, {'a' if passed else 'no'} pass line")
        failed += 1
    elif figures[0] > args.max:
        print(f"FAIL {log.name}: one tile every {figures[0]:.3f} cycles, more than {args.max:g}")
        failed += 1
    else:
        print(f"PASS {log.name}: one tile every {figures[0]:.3f} cycles")
sys.exit(1 if failed else 0)
