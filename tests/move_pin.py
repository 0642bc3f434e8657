#!/usr/bin/env python3
"""Writes a copy of a DEF with one pin moved, as a bad input for the pin comparison.

Usage: move_pin.py IN.def OUT.def --pin NAME --dx UM [--dy UM]
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", required=True)
parser.add_argument("--dx", type=float, default=0.0)
parser.add_argument("--dy", type=float, default=0.0)
args = parser.parse_args()

text = open(args.source).read()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
start = text.find(f"\n    - {args.pin} + NET ")
if start < 0:
    sys.exit(f"{args.source}: no pin {args.pin}")
place = re.compile(r"\+ PLACED \( (-?\d+) (-?\d+) \)").search(text, start)
if place is None:
    sys.exit(f"{args.source}: pin {args.pin} is not placed")
x = int(place.group(1)) + round(args.dx * dbu)
y = int(place.group(2)) + round(args.dy * dbu)
text = text[:place.start()] + f"+ PLACED ( {x} {y} )" + text[place.end():]
open(args.target, "w").write(text)
print(f"{args.pin} moved to ({x / dbu}, {y / dbu}) um in {args.target}")
