#!/usr/bin/env python3
"""Holds a placed DEF of kvg and the layout settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys

EDGE_OF_PORT = [
    ("cons0_*", "north"), ("cons1_*", "north"),
    ("cons2_*", "east"), ("cons3_*", "east"),
    ("m_axi_*", "south"), ("clk", "south"), ("rst_n", "south"),
    ("idx_*", "west"), ("apb_*", "west"), ("pclk", "west"), ("presetn", "west"), ("scan_*", "west"),
]
DEF_ORIENT = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def read_settings(root, name="settings.tcl"):
    script = (
        "proc set_thread_count {args} {}\n"
        "if {![info exists ::env(FLOW_HOME)]} {set ::env(FLOW_HOME) /opt/orfs/flow}\n"
        "source {%s}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists ::$name] || $name in {env argv argv0 argc tcl_interactive auto_path}} continue\n"
        "  puts \"$name=[string map {\\n { }} [set ::$name]]\"\n"
        "}\n" % os.path.join(root, "flow", name))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("flow/%s did not evaluate: %s" % (name, result.stderr.strip()))
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value
    return settings


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes, classes


def section(text, name):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else None


def parse_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise ValueError("no UNITS or DIEAREA")
    dbu = float(units.group(1))
    design["dbu"] = dbu
    design["die"] = [int(value) / dbu for value in die.groups()]

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [(int(x) / dbu, int(y) / dbu, int(nx), int(ny), int(sx) / dbu, int(sy) / dbu)
                      for x, y, _, nx, ny, sx, sy in rows]

    components = section(text, "COMPONENTS")
    if components is None:
        raise ValueError("no COMPONENTS section")
    design["components"] = []
    for entry in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"].append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orient))
        elif entry.strip().startswith("-"):
            name, master = entry.split()[1:3]
            design["components"].append((name.replace("\\", ""), master, None, None, None))

    pins = section(text, "PINS") or ""
    design["pins"] = []
    design["pin_boxes"] = {}
    for entry in pins.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"].append((name.group(1).replace("\\", ""), layer.group(1) if layer else None,
                               (int(place.group(1)) / dbu, int(place.group(2)) / dbu) if place else None))
        rect = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if layer and place and rect:
            x, y = int(place.group(1)), int(place.group(2))
            x1, y1, x2, y2 = (int(value) for value in rect.groups())
            design["pin_boxes"][name.group(1).replace("\\", "")] = (layer.group(1), x + x1, y + y1, x + x2, y + y2)

    blockages = section(text, "BLOCKAGES") or ""
    design["blockages"] = []
    for entry in blockages.split(";"):
        if "PLACEMENT" not in entry:
            continue
        soft = "+ SOFT" in entry
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            design["blockages"].append(([int(value) / dbu for value in box], soft))

    nets = section(text, "NETS") or ""
    design["nets"] = {}
    design["signal_layers"] = set()
    for entry in nets.split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"][head.group(1).replace("\\", "")] = [(a.replace("\\", ""), b) for a, b in connections]
        design["signal_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    return design


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, ok, name, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


def box_of(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def edge_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def expected_edge(port):
    from fnmatch import fnmatchcase
    for pattern, edge in EDGE_OF_PORT:
        if fnmatchcase(port.split("[")[0], pattern):
            return edge
    return None


def bit_of(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else None


def trace_chains(design, masters, check, spare_flops=frozenset()):
    loads = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            loads.setdefault(net, []).append((instance, pin))
    instance_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            instance_nets.setdefault(instance, {})[pin] = net
    port_net = {pin: net for net, connections in design["nets"].items() for instance, pin in connections if instance == "PIN"}

    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    reached = set()
    chains = []
    problems = []
    for index in range(16):
        net = port_net.get("scan_in[%d]" % index)
        if net is None:
            problems.append("scan_in[%d] drives nothing" % index)
            continue
        length = 0
        seen = set()
        while True:
            if net in seen:
                problems.append("chain %d loops at %s" % (index, net))
                break
            seen.add(net)
            if any(instance == "PIN" and pin == "scan_out[%d]" % index for instance, pin in design["nets"].get(net, [])):
                chains.append(length)
                break
            next_flops, frontier = [], [net]
            for _ in range(8):
                following = []
                for hop in frontier:
                    for instance, pin in loads.get(hop, []):
                        if pin == "SI" and instance in scan_flops:
                            next_flops.append(instance)
                        elif pin == "A" and re.match(r"(BUF|INV|HB)", masters.get(instance, "")):
                            following.append(instance_nets[instance].get("Y"))
                if next_flops or any(i == "PIN" and p == "scan_out[%d]" % index
                                     for hop in frontier for i, p in design["nets"].get(hop, [])):
                    break
                frontier = [hop for hop in following if hop]
            if any(i == "PIN" and p == "scan_out[%d]" % index for hop in frontier for i, p in design["nets"].get(hop, [])):
                chains.append(length)
                break
            if len(next_flops) == 1:
                flop = next_flops[0]
                reached.add(flop)
                length += 1
                net = instance_nets[flop].get("QN") or instance_nets[flop].get("Q")
                continue
            problems.append("chain %d ends after %d flops at net %s (%d scan inputs next)" % (index, length, net, len(next_flops)))
            break
    missing = len(scan_flops - reached - spare_flops)
    spares_on_chains = len(spare_flops & reached)
    check.report(not problems and missing == 0 and len(chains) == 16, "scan_chains",
                 "%d chains traced from scan_in to scan_out, lengths %s, %d scan flops on no chain, "
                 "%d unused spare flops left off, %d spare flops on chains%s"
                 % (len(chains), chains, missing, len(spare_flops - reached), spares_on_chains,
                    "; " + "; ".join(problems[:4]) if problems else ""))


# Registers that the spare plan must reach closely
CONTROL_UNITS = re.compile(r"(control|event_sync|count_sync|apb|busy_sync|enable_sync|\w+_reset_sync)\.")


def read_spares(path):
    spares = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, master, kind, group, group_x, group_y, x, y, orient = line.split("\t")
            spares.append({"name": name, "master": master, "kind": kind, "group": group,
                           "x": float(x), "y": float(y), "orient": orient.strip()})
    return spares


def check_spares(design, sizes, spares, plan, check):
    by_name = {c[0]: c for c in design["components"]}
    mix = plan["spare_mix"].split()
    wanted = {}
    for index in range(0, len(mix), 3):
        wanted[(mix[index], mix[index + 1])] = int(mix[index + 2])
    wanted[(plan["spare_tie_low"], "tielo")] = 1
    wanted[(plan["spare_tie_high"], "tiehi")] = 1

    # Places and masters
    problems = []
    for spare in spares:
        component = by_name.get(spare["name"])
        if component is None:
            problems.append("%s is not in the layout" % spare["name"])
        elif component[1] != spare["master"] or abs(component[2] - spare["x"]) > 1e-3 or abs(component[3] - spare["y"]) > 1e-3:
            problems.append("%s is %s at %.3f %.3f, listed as %s at %.3f %.3f" % (
                spare["name"], component[1], component[2], component[3], spare["master"], spare["x"], spare["y"]))
    groups = {}
    for spare in spares:
        groups.setdefault(spare["group"], []).append(spare)
    for group, cells in sorted(groups.items()):
        counts = {}
        for spare in cells:
            counts[(spare["master"], spare["kind"])] = counts.get((spare["master"], spare["kind"]), 0) + 1
        if counts != wanted:
            problems.append("%s holds %s" % (group, sorted(counts.items())))
    logic = sum(count for (master, kind), count in wanted.items() if kind not in ("tielo", "tiehi"))
    area = sum(sizes[s["master"]][0] * sizes[s["master"]][1] for s in spares)
    if len(groups) != int(plan["spare_group_count"]):
        problems.append("%d groups, the plan has %s" % (len(groups), plan["spare_group_count"]))
    check.report(not problems and spares, "spare_cells",
                 "%d groups of %d cells (%d of logic), %d cells, %.1f um2, each at its listed place%s"
                 % (len(groups), sum(wanted.values()), logic, len(spares), area,
                    "; " + "; ".join(problems[:4]) if problems else ""))

    # Reach and pitch
    centres = {}
    for group, cells in groups.items():
        centres[group] = (sum(s["x"] + sizes[s["master"]][0] / 2 for s in cells) / len(cells),
                          sum(s["y"] + sizes[s["master"]][1] / 2 for s in cells) / len(cells))
    reach_control = float(plan["spare_reach_control"])
    reach_any = float(plan["spare_reach_any"])
    worst_control = (0.0, None)
    worst_any = (0.0, None)
    for name, master, x, y, _ in design["components"]:
        if x is None or not re.match(r"(DFF|SDF)", master) or name in by_spare_name(spares):
            continue
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values())
        if CONTROL_UNITS.match(name) and distance > worst_control[0]:
            worst_control = (distance, name)
        if distance > worst_any[0]:
            worst_any = (distance, name)
    check.report(worst_control[0] <= reach_control and worst_any[0] <= reach_any and centres, "spare_reach",
                 "nearest group centre within %.1f um of every control, event, crossing and APB register "
                 "(at most %.0f, farthest %s), within %.1f um of every register (at most %.0f, farthest %s)"
                 % (worst_control[0], reach_control, worst_control[1], worst_any[0], reach_any, worst_any[1]))
    return centres


def by_spare_name(spares):
    return {s["name"] for s in spares}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--no-chains", action="store_true", help="skip tracing the scan chains (before stitching)")
    parser.add_argument("--routed", action="store_true", help="a filled layout: utilization is taken at placement only")
    parser.add_argument("--spares", help="the spare list: spare cells are checked against the plan, and unused spare flops may stay off the chains")
    args = parser.parse_args()

    check = Checker()
    settings = read_settings(args.root)
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    lefs = [os.path.join(platform, "lef", name) for name in
            ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "fakeram_256x128.lef", "fakeregfile_64x64.lef")]
    sizes, classes = read_lef_sizes(lefs)
    design = parse_def(args.def_file)
    die = design["die"]
    components = design["components"]

    unplaced = [c[0] for c in components if c[2] is None]
    unknown = sorted({c[1] for c in components if c[1] not in sizes})
    check.report(not unplaced and not unknown, "placed", "%d components, %d unplaced, unknown masters %s"
                 % (len(components), len(unplaced), unknown or "none"))
    components = [c for c in components if c[2] is not None and c[1] in sizes]

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    check.report(1.995 <= aspect <= 2.005, "die_aspect", "die %.3f x %.3f um, width over height %.4f (1.995 to 2.005)"
                 % (width, height, aspect))

    # The die of the settings, which a later grade may fix outright
    want = [0.0, 0.0, float(settings["die_width"]), float(settings["die_height"])]
    check.report(all(abs(a - b) < 1e-3 for a, b in zip(die, want)), "outline",
                 "die (%.3f %.3f) to (%.3f %.3f) um, settings %.3f x %.3f um" % (*die, want[2], want[3]))

    # SLVT share of the cells, fill, decap and taps aside
    logic = [c for c in components if classes.get(c[1]) != "BLOCK"
             and not re.match(r"(FILLER|DECAP|TAPCELL)", c[1])]
    slvt = [c for c in logic if c[1].endswith("_ASAP7_75t_SL")]
    share = len(slvt) / len(logic) if logic else 1.0
    check.report(bool(logic) and share <= 0.25, "slvt_share", "%d of %d cells are SLVT, %.1f%% (at most 25%%)"
                 % (len(slvt), len(logic), 100 * share))

    # utilization
    if args.routed:
        print("note utilization: taken at placement only, since fill counts as cells in a routed layout")
    elif design["rows"]:
        core = [min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
                max(r[0] + r[2] * r[4] for r in design["rows"]), max(r[1] + r[3] * float(settings["row_height"]) for r in design["rows"])]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        std_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in components if classes.get(c[1]) != "BLOCK")
        macro_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in components if classes.get(c[1]) == "BLOCK")
        utilization = (std_area + macro_area) / core_area
        target = float(settings["utilization_target"])
        tolerance = float(settings["utilization_tolerance"])
        check.report(abs(utilization - target) <= tolerance, "utilization",
                     "%.1f%% = (%.0f um2 cells and taps + %.0f um2 macros) / %.0f um2 core, target %.0f%% +- %.0f points"
                     % (100 * utilization, std_area, macro_area, core_area, 100 * target, 100 * tolerance))
    else:
        check.report(False, "utilization", "the DEF has no rows")

    # macro row
    ram_master = settings["ram_master"]
    channel = float(settings["channel_width"])
    rams = {}
    problems = []
    for component in components:
        if component[1] != ram_master:
            continue
        bank = re.search(r"bank[^0-9]*([0-3])", component[0])
        slice_ = re.search(r"slice[^0-9]*([0-3])", component[0])
        if not bank or not slice_:
            problems.append("%s names no bank and slice" % component[0])
            continue
        rams[(int(bank.group(1)), int(slice_.group(1)))] = component
    if len(rams) != 16:
        problems.append("%d slot macros, expected 16" % len(rams))
    units = []
    for unit in range(8):
        slice_, pair = unit // 2, unit % 2
        west, east = rams.get((2 * pair, slice_)), rams.get((2 * pair + 1, slice_))
        if not west or not east:
            continue
        if DEF_ORIENT.get(west[4]) != "R180" or DEF_ORIENT.get(east[4]) != "MX":
            problems.append("unit %d: bank %d is %s and bank %d is %s, expected R180 and MX"
                            % (unit, 2 * pair, DEF_ORIENT.get(west[4]), 2 * pair + 1, DEF_ORIENT.get(east[4])))
        west_box, east_box = box_of(west, sizes), box_of(east, sizes)
        gap = east_box[0] - west_box[2]
        if abs(gap - channel) > 0.01 or abs(west_box[1] - east_box[1]) > 0.01:
            problems.append("unit %d: channel %.3f um (settings %.3f), rows at %.3f and %.3f"
                            % (unit, gap, channel, west_box[1], east_box[1]))
        units.append((unit, west_box, east_box))
    order = [u[0] for u in sorted(units, key=lambda u: u[1][0])]
    if order != list(range(len(units))):
        problems.append("units run %s from west to east" % order)
    check.report(not problems, "macro_orientation",
                 "%d slot macros in %d units of R180 and MX around a channel, slices 0 to 3 from west to east%s"
                 % (len(rams), len(units), "; " + "; ".join(problems) if problems else ""))

    row_y = float(settings["row_y"])
    bottoms = sorted({round(box[1], 3) for _, west_box, east_box in units for box in (west_box, east_box)})
    check.report(len(units) == 8 and bottoms == [round(row_y, 3)], "row_height",
                 "macro row at y %s um, settings %.3f um (north strip %.2f um, south strip %.2f um)"
                 % (bottoms, row_y, float(settings["core_margin"]) + float(settings["core_height"]) - row_y - float(settings["ram_height"]),
                    row_y - float(settings["core_margin"])))

    queues = [c for c in components if c[1] == settings["queue_master"]]
    bad = [c[0] for c in queues if DEF_ORIENT.get(c[4]) != "MY"]
    check.report(len(queues) == 2 and not bad, "queue_orientation",
                 "%d queue macros, %s not MY (pins east)" % (len(queues), bad or "none"))

    # keep-outs
    problems = []
    channel_boxes = []
    for unit, west_box, east_box in units:
        channel_box = [west_box[2], west_box[1], east_box[0], west_box[3]]
        channel_boxes.append(channel_box)
        covered = any(not soft and box[0] <= channel_box[0] + 1e-3 and box[2] >= channel_box[2] - 1e-3
                      and box[1] <= channel_box[1] + 1e-3 and box[3] >= channel_box[3] - 1e-3
                      for box, soft in design["blockages"])
        if not covered:
            problems.append("channel %d has no placement blockage" % unit)
    halo_y = float(settings["macro_halo_y"])
    keep_outs = channel_boxes + [[b[0], b[1] - halo_y, b[2], b[3] + halo_y] for _, b, _ in units] + \
                [[b[0], b[1] - halo_y, b[2], b[3] + halo_y] for _, _, b in units]
    intruders = [c[0] for c in components if classes.get(c[1]) != "BLOCK"
                 and any(overlap(box_of(c, sizes), k) for k in keep_outs)]
    if intruders:
        problems.append("cells in keep-outs")
    check.report(not problems and len(units) == 8, "keep_outs",
                 "%d channels with a placement blockage of %d, %d cells within a channel or the %.2f um halo%s"
                 % (len(channel_boxes) - sum("no placement blockage" in p for p in problems), len(channel_boxes),
                    len(intruders), halo_y, ", first " + intruders[0] if intruders else ""))

    # pins
    problems = []
    slice_span = {}
    for unit, west_box, east_box in units:
        left, right = slice_span.get(unit // 2, (1e9, -1e9))
        slice_span[unit // 2] = (min(left, west_box[0]), max(right, east_box[2]))
    middle_y = (die[1] + die[3]) / 2
    for name, layer, point in design["pins"]:
        if point is None:
            problems.append("%s is not placed" % name)
            continue
        want = expected_edge(name)
        got = edge_of(point, die)
        if want is None:
            problems.append("%s has no edge in the table" % name)
        elif got != want:
            problems.append("%s on the %s edge, expected %s" % (name, got, want))
        elif name.startswith("cons2_") and point[1] < middle_y or name.startswith("cons3_") and point[1] > middle_y:
            problems.append("%s in the wrong half of the east edge" % name)
        elif re.match(r"(m_axi_rdata|cons[01]_data)\[", name):
            span = slice_span.get(bit_of(name) // 128)
            if span and not span[0] - 1.0 <= point[0] <= span[1] + 1.0:
                problems.append("%s at x %.2f, outside its slice %.2f to %.2f" % (name, point[0], span[0], span[1]))
    check.report(not problems and design["pins"], "pin_sides", "%d ports checked against their edges%s"
                 % (len(design["pins"]), "; %d wrong, first: %s" % (len(problems), "; ".join(problems[:3])) if problems else ""))

    # Pin plan: a grade that takes its pins from a table keeps every pin's layer and box.
    if settings.get("pin_table"):
        table = open(os.path.join(args.root, settings["pin_table"])).read()
        planned = {name: (layer, *map(int, box)) for name, layer, *box in
                   re.findall(r"^\s*\{(\S+) (M\d) (-?\d+) (-?\d+) (-?\d+) (-?\d+)\}$", table, re.M)}
        placed = design["pin_boxes"]
        moved = sorted(name for name in planned if placed.get(name) != planned[name])
        extra = sorted(set(placed) - set(planned))
        check.report(bool(planned) and not moved and not extra, "pin_plan",
                     "%d pins of %s, %d off their planned layer and box, %d not in the plan%s"
                     % (len(planned), settings["pin_table"], len(moved), len(extra),
                        ", first " + ", ".join((moved + extra)[:3]) if moved or extra else ""))

    # routing layers
    top = settings["signal_layers"].split("-")[-1]
    pin_layers = {layer for _, layer, _ in design["pins"] if layer}
    high = sorted(layer for layer in pin_layers | design["signal_layers"] if layer in ("M8", "M9", "Pad"))
    check.report(top == "M7" and not high, "routing_layers", "signal layers %s in the settings, pins on %s, %s above M7"
                 % (settings["signal_layers"], sorted(pin_layers), high or "nothing"))

    # scan
    masters = {c[0]: c[1] for c in design["components"]}
    flops = [(name, master) for name, master in masters.items() if re.match(r"(DFF|SDF)", master)]
    plain = [name for name, master in flops if master.startswith("DFF") and "reset_sync" not in name]
    check.report(bool(flops) and not plain, "scan_flops", "%d flip-flops, %d scan, %d plain outside the reset synchronizers%s"
                 % (len(flops), sum(1 for _, m in flops if m.startswith("SDF")), len(plain), ", first " + plain[0] if plain else ""))
    spare_flops = set()
    if args.spares:
        spares = read_spares(args.spares)
        check_spares(design, sizes, spares, read_settings(args.root, "spare_plan.tcl"), check)
        spare_flops = {s["name"] for s in spares if re.match(r"SDF", s["master"])}
    if not args.no_chains:
        trace_chains(design, masters, check, spare_flops)

    print("%d passed, %d failed" % (check.passed, check.failed))
    return 1 if check.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError, KeyError) as error:
        print("FAIL check_floorplan: %s" % error)
        print("0 passed, 1 failed")
        sys.exit(1)
