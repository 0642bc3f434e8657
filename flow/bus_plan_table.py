#!/usr/bin/env python3
"""Writes the generated parts of doc/bus_plan.rst from the routed bus plan and the bench's workload run."""

import argparse
import json
import re
import sys
import textwrap

# Bus names by the units at their ends, in data-flow order
FAMILIES = [
    ("Index stream", r"idx_data", r"control\.index_queue"),
    ("Queue write, macro {0}", r"control\.index_queue", r"control\.index_queue\.bank\[(\d+)\]\.regfile"),
    ("Queue read, macro {0}", r"control\.index_queue\.bank\[(\d+)\]\.regfile", r"control\.index_queue"),
    ("Window", r"control\.index_queue", r"control\.window"),
    ("Counter copies", r"control\.event_collect", r"count_sync"),
    ("AXI read data, slice {0}", r"m_axi_rdata", r"fill\.input_slice(\d+)"),
    ("Fill input, slice {0}", r"fill\.input_slice(\d+)", r"fill\.station_slice\d+"),
    ("Fill, slice {0} to bank {1}", r"fill\.station_slice(\d+)", r"bank(\d+)\.slice\d+"),
    ("Bank read, bank {0} slice {1}", r"bank(\d+)\.slice(\d+)", r"bank\d+\.read_slice\d+"),
    ("Crossbar input, bank {0} slice {1} to port {3}", r"bank(\d+)\.read_slice(\d+)", r"crossbar_slice(\d+)\.port(\d+)"),
    ("Crossbar output, port {2} slice {0}", r"crossbar_slice(\d+)\.port(\d+)", r"port(\d+)\.station_slice\d+"),
    ("Station, port {0} slice {1}", r"port(\d+)\.station_slice(\d+)", r"port\d+\.output_slice\d+"),
    ("Port {0} output, slice {1}", r"port(\d+)\.output_slice(\d+)", r"cons\d+_data"),
]
UNCLASSIFIED = "Unclassified"

COLUMNS = ["Bus", "From", "To", "Width", "Stations", "Layers (% of wire)", "Over macros (%)", "Wire (um)",
           "Slack (ps)"]
LAYER_FLOOR = 0.5

TABLE_BEGIN = ".. bus plan: begin generated table"
TABLE_END = ".. bus plan: end generated table"
LATENCY_BEGIN = ".. bus plan: begin generated latency"
LATENCY_END = ".. bus plan: end generated latency"


def bit_ranges(bits):
    bits = sorted(bits)
    ranges = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        ranges.append("%d:%d" % (previous, start) if previous != start else "%d" % start)
        if bit is not None:
            start = previous = bit
    return ",".join(reversed(ranges))


def endpoint(side):
    unit = side["unit"]
    if side["kind"] == "port":
        return "%s[%s] (%s)" % (unit, bit_ranges(side["bits"]), side["edge"])
    if side["kind"] == "macro":
        return "%s (%s)" % (unit, side["bus"])
    names = [name[len(unit) + 1:] if name.startswith(unit + ".") else name for name in side.get("registers", [])]
    if names in ([], ["q"]):
        return unit
    return "%s (%s)" % (unit, ", ".join(names))


def name_of(bus):
    for template, source, destination in FAMILIES:
        first = re.fullmatch(source, bus["source"]["unit"])
        second = re.fullmatch(destination, bus["destination"]["unit"])
        if first and second:
            return template.format(*(first.groups() + second.groups()))
    return UNCLASSIFIED


def order_of(bus):
    name = name_of(bus)
    family = [index for index, (template, source, destination) in enumerate(FAMILIES)
              if re.fullmatch(source, bus["source"]["unit"]) and re.fullmatch(destination, bus["destination"]["unit"])]
    numbers = [int(number) for number in re.findall(r"\d+", name)]
    return (family[0] if family else len(FAMILIES), numbers, endpoint(bus["source"]), endpoint(bus["destination"]))


def layer_shares(bus):
    total = bus["wire_um"]
    if total <= 0:
        return {}
    return {layer: 100.0 * length / total for layer, length in bus["layers_um"].items()}


def over_share(bus):
    return 100.0 * bus["over_macros_um"] / bus["wire_um"] if bus["wire_um"] > 0 else 0.0


def render_layers(shares):
    kept = sorted(((share, layer) for layer, share in shares.items() if share >= LAYER_FLOOR),
                  key=lambda item: (-round(item[0]), item[1]))
    return ", ".join("%s %d" % (layer, round(share)) for share, layer in kept)


def row_of(bus):
    return [
        name_of(bus),
        endpoint(bus["source"]),
        endpoint(bus["destination"]),
        str(bus["width"]),
        str(len(bus["stations"])),
        render_layers(layer_shares(bus)),
        "%d" % round(over_share(bus)),
        "{:,}".format(round(bus["wire_um"])),
        "%+.1f" % bus["slack_ps"],
    ]


def simple_table(title, header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    lines = [".. table:: " + title, "", rule, line(header), rule]
    lines += [line(row) for row in rows]
    lines.append(rule)
    return lines


def in_sentence(name):
    return name if name.split()[0].isupper() else name[0].lower() + name[1:]


def table_part(plan, run):
    buses = sorted(plan["buses"], key=order_of)
    worst = min(buses, key=lambda bus: bus["slack_ps"])
    summary = ("The table was generated from %s. The worst setup slack of the whole design in that session"
               " is %+.1f ps, and sign-off reports %+.1f ps. The worst bus is %s at %+.1f ps."
               % (run, plan["worst_setup_ps"], plan["signoff_worst_setup_ps"], in_sentence(name_of(worst)),
                  worst["slack_ps"]))
    lines = textwrap.wrap(summary, 100, break_on_hyphens=False) + [""]
    lines += simple_table("Buses of 64 bits or wider", COLUMNS, [row_of(bus) for bus in buses])
    return lines


def latency_part(bench):
    figures = {}
    with open(bench) as log:
        text = log.read()
    if "BENCH PASS" not in text:
        raise ValueError("%s does not end in BENCH PASS" % bench)
    for name, value in re.findall(r"^FIGURE (port\d+_latency_cycles) (\S+)$", text, re.M):
        figures[name] = value
    ports = sorted(int(re.search(r"\d+", name).group()) for name in figures)
    if ports != [0, 1, 2, 3]:
        raise ValueError("%s gives the latency of ports %s, not 0 to 3" % (bench, ports))
    rows = [[str(port), figures["port%d_latency_cycles" % port]] for port in ports]
    return simple_table("Granted read to port output register (workload run)", ["Port", "Cycles"], rows)


def replace_part(text, begin, end, lines):
    pattern = re.compile(r"^%s\n.*?^%s$" % (re.escape(begin), re.escape(end)), re.S | re.M)
    if len(pattern.findall(text)) != 1:
        raise ValueError("the document needs exactly one pair of lines '%s' and '%s'" % (begin, end))
    body = "\n".join([begin, ""] + lines + ["", end])
    return pattern.sub(lambda match: body, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plan", help="bus plan JSON of the routed layout")
    parser.add_argument("document", help="reStructuredText file to update")
    parser.add_argument("--bench", required=True, help="log of the bench's workload run")
    parser.add_argument("--run", required=True, help="the run that the figures come from, as the text names it")
    arguments = parser.parse_args()

    with open(arguments.plan) as handle:
        plan = json.load(handle)
    if plan.get("mode") != "routed":
        sys.exit("%s is not a routed bus plan" % arguments.plan)
    unclassified = [bus for bus in plan["buses"] if name_of(bus) == UNCLASSIFIED]
    for bus in unclassified:
        print("unclassified bus: %s to %s" % (endpoint(bus["source"]), endpoint(bus["destination"])), file=sys.stderr)

    with open(arguments.document) as handle:
        text = handle.read()
    text = replace_part(text, TABLE_BEGIN, TABLE_END, table_part(plan, arguments.run))
    text = replace_part(text, LATENCY_BEGIN, LATENCY_END, latency_part(arguments.bench))
    with open(arguments.document, "w") as handle:
        handle.write(text)
    print("%s: %d buses, %d unclassified" % (arguments.document, len(plan["buses"]), len(unclassified)))


if __name__ == "__main__":
    main()
