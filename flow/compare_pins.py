#!/usr/bin/env python3
"""Compares the outline and pins of a layout or abstract with those of a reference.

Usage: compare_pins.py REFERENCE NEW, each a DEF or a LEF with one macro. The die box, and for every
pin its direction, use, layer and shapes in um, and the order of the pins, must be equal. Each
difference prints a FAIL line; the last line counts the checks.
"""

import re
import sys


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins):
        sys.exit(f"{path}: no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    outline = tuple(round(int(value) / dbu, 4) for value in die.groups())
    result = {}
    order = []
    for entry in re.split(r"\n\s*- ", "\n" + pins.group(2))[1:]:
        entry = " ".join(entry.split())
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in entry.split("+ PORT")[1:] if "+ PORT" in entry else [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                sys.exit(f"{path}: pin {name} has no place: {port[:120]}")
            if place.group(3) != "N":
                sys.exit(f"{path}: pin {name} has orientation {place.group(3)}, which this script does not turn")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\w+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer,) + tuple(round(value / dbu, 4) for value in
                                               (x + int(x1), y + int(y1), x + int(x2), y + int(y2))))
        if not shapes:
            sys.exit(f"{path}: pin {name} has no shape")
        result[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", sorted(shapes))
        order.append(name)
    if len(order) != int(pins.group(1)):
        sys.exit(f"{path}: PINS {pins.group(1)} but {len(order)} pins read")
    return outline, result, order


def read_lef(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        sys.exit(f"{path}: {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    origin = re.search(r"^\s*ORIGIN (-?[0-9.]+) (-?[0-9.]+) ;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    x0, y0 = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    outline = (round(-x0, 4), round(-y0, 4), round(float(size.group(1)) - x0, 4), round(float(size.group(2)) - y0, 4))
    result = {}
    order = []
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION (\w+) ;", body, re.M)
        use = re.search(r"^\s*USE (\w+) ;", body, re.M)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    sys.exit(f"{path}: pin {name} has a RECT before any LAYER")
                values = [float(word) for word in words[1:] if word not in (";", "MASK") and not word.isalpha()]
                if len(values) != 4:
                    sys.exit(f"{path}: pin {name}: unparsed line: {line.strip()}")
                shapes.append((layer,) + tuple(round(value, 4) for value in values))
            elif words and words[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE", "ANTENNAGATEAREA",
                                              "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "CLASS"):
                sys.exit(f"{path}: pin {name}: unparsed line: {line.strip()}")
        if not shapes:
            sys.exit(f"{path}: pin {name} has no shape")
        result[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", sorted(shapes))
        order.append(name)
    if not order:
        sys.exit(f"{path}: no pins read")
    return outline, result, order


def read(path):
    return read_lef(path) if path.endswith(".lef") else read_def(path)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    reference_path, new_path = sys.argv[1:]
    reference_outline, reference, reference_order = read(reference_path)
    outline, pins, order = read(new_path)
    passed = failed = 0

    def check(ok, message):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {message}")

    check(outline == reference_outline, f"outline {outline}, reference {reference_outline}")
    for name in reference_order:
        if name not in pins:
            check(False, f"pin {name}: missing")
            continue
        check(pins[name] == reference[name], f"pin {name}: {pins[name]}, reference {reference[name]}")
    for name in order:
        if name not in reference:
            check(False, f"pin {name}: not in the reference")
    common = [name for name in order if name in reference]
    reference_common = [name for name in reference_order if name in pins]
    check(common == reference_common, "pin order differs from the reference's")
    print(f"{new_path} against {reference_path}: {len(pins)} pins, outline {outline} um")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
