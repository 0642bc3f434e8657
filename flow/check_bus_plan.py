#!/usr/bin/env python3
"""Holds the bus table of doc/bus_plan.rst to a bus plan traced from the placed or the routed design."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bus_plan_table as table  # noqa: E402

# Tolerances against the routed design and its sign-off run
SHARE_POINTS = 5.0
WIRE_FRACTION = 0.05
SLACK_PS = 2.0


def read_table(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    try:
        begin = lines.index(table.TABLE_BEGIN)
        end = lines.index(table.TABLE_END)
    except ValueError:
        raise ValueError("no generated table between '%s' and '%s'" % (table.TABLE_BEGIN, table.TABLE_END))
    body = lines[begin + 1:end]
    rules = [index for index, line in enumerate(body) if re.fullmatch(r"\s*=+( +=+)*\s*", line)]
    if len(rules) != 3:
        raise ValueError("the bus table needs a head rule, a header rule and a closing rule, found %d rules" % len(rules))
    spans = [match.span() for match in re.finditer(r"=+", body[rules[0]])]
    if [match.span() for match in re.finditer(r"=+", body[rules[1]])] != spans or \
            [match.span() for match in re.finditer(r"=+", body[rules[2]])] != spans:
        raise ValueError("the rules of the bus table differ")

    def cells(line):
        if line[:spans[0][0]].strip():
            return None
        values = []
        for number, (start, end) in enumerate(spans[:-1]):
            if line[end:spans[number + 1][0]].strip():
                return None
            values.append(line[start:end].strip())
        values.append(line[spans[-1][0]:].strip())
        return values

    header = cells(body[rules[0] + 1])
    if header != table.COLUMNS:
        raise ValueError("the bus table's columns are %s, not %s" % (header, table.COLUMNS))
    rows, unparsed = [], []
    for number in range(rules[1] + 1, rules[2]):
        line = body[number]
        values = cells(line)
        if values is None or len(values) != len(table.COLUMNS) or not all(values[1:5]):
            unparsed.append(line)
            continue
        rows.append(dict(zip(table.COLUMNS, values)))
    return rows, unparsed


def parse_layers(text):
    shares = {}
    for part in text.split(","):
        match = re.fullmatch(r"\s*(M\d+) (\d+)\s*", part)
        if not match:
            raise ValueError("layer share '%s'" % part.strip())
        shares[match.group(1)] = float(match.group(2))
    return shares


def compare_routed(row, bus):
    problems = []
    expected = table.layer_shares(bus)
    try:
        listed = parse_layers(row["Layers (% of wire)"])
    except ValueError as error:
        return ["unparsed %s" % error]
    for layer in sorted(set(expected) | set(listed)):
        if abs(expected.get(layer, 0.0) - listed.get(layer, 0.0)) > SHARE_POINTS:
            problems.append("%s share %s, design %.1f" % (layer, listed.get(layer, 0), expected.get(layer, 0.0)))
    try:
        over = float(row["Over macros (%)"])
        wire = float(row["Wire (um)"].replace(",", ""))
        slack = float(row["Slack (ps)"])
    except ValueError:
        return problems + ["unparsed over-macro share, wire or slack"]
    if abs(over - table.over_share(bus)) > SHARE_POINTS:
        problems.append("over macros %g%%, design %.1f%%" % (over, table.over_share(bus)))
    if abs(wire - bus["wire_um"]) > WIRE_FRACTION * bus["wire_um"]:
        problems.append("wire %g um, design %.1f um" % (wire, bus["wire_um"]))
    if abs(slack - bus["slack_ps"]) > SLACK_PS:
        problems.append("slack %+g ps, sign-off %+.2f ps" % (slack, bus["slack_ps"]))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="bus plan JSON traced from the design")
    parser.add_argument("--routed", action="store_true", help="hold layers, wire and slack to the routed plan too")
    parser.add_argument("document", help="reStructuredText file with the bus table")
    arguments = parser.parse_args()

    try:
        with open(arguments.plan) as handle:
            plan = json.load(handle)
        rows, unparsed = read_table(arguments.document)
    except (OSError, ValueError) as error:
        print("FAIL: %s" % error)
        sys.exit(1)
    if not plan.get("buses"):
        print("FAIL: %s lists no bus" % arguments.plan)
        sys.exit(1)
    if arguments.routed and plan.get("mode") != "routed":
        print("FAIL: %s is a %s plan, and the routed check needs a routed one" % (arguments.plan, plan.get("mode")))
        sys.exit(1)

    failures = ["unparsed table line: %s" % line.strip() for line in unparsed]
    listed = {}
    for row in rows:
        key = (row["From"], row["To"])
        if key in listed:
            failures.append("row listed twice: %s to %s" % key)
        listed[key] = row

    buses = {(table.endpoint(bus["source"]), table.endpoint(bus["destination"])): bus for bus in plan["buses"]}
    checked = 0
    for key, bus in sorted(buses.items(), key=lambda item: table.order_of(item[1])):
        row = listed.get(key)
        if row is None:
            failures.append("missing row: %s to %s, %d bits" % (key[0], key[1], bus["width"]))
            continue
        checked += 1
        problems = []
        if row["Width"] != str(bus["width"]):
            problems.append("width %s, design %d" % (row["Width"], bus["width"]))
        if row["Stations"] != str(len(bus["stations"])):
            problems.append("stations %s, design %d" % (row["Stations"], len(bus["stations"])))
        if row["Bus"] != table.name_of(bus):
            problems.append("name '%s', design '%s'" % (row["Bus"], table.name_of(bus)))
        if arguments.routed:
            problems += compare_routed(row, bus)
        for problem in problems:
            failures.append("%s to %s: %s" % (key[0], key[1], problem))
    for key in sorted(set(listed) - set(buses)):
        failures.append("extra row, no such bus in the design: %s to %s" % key)

    for failure in failures:
        print("FAIL: " + failure)
    print("%d buses in the design, %d rows in the table, %d rows checked, %d failed"
          % (len(buses), len(rows) + len(unparsed), checked, len(failures)))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
