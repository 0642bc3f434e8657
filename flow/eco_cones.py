#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones of the registers whose logic changed.

Compares two synthesized netlists of kvg end by end. An end is a register or
macro input other than a clock, or an output port, and its fan-in cone is cut
at register, macro and port boundaries. Synthesis restructures logic that did
not change, so the cones are compared by their function: both netlists are
simulated from the same random values at the boundaries, and an end whose
values differ has changed. An end that random values do not tell apart is
kept as it is, and the equivalence check of the ECO netlist against the new
RTL covers that choice. The cones of the changed ends in the new netlist are
written as a Tcl patch for the layout script, which copies them into the
routed database.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram|fakeregfile)")
CLOCK_PINS = {"CLK", "clk"}


def read_lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.output_ports = set()
        self.driver = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        statements = text.split(";")
        instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            head = words[0]
            if head in ("module", "endmodule", "wire"):
                if head == "endmodule" and len(words) > 1:
                    statement = statement.split("endmodule", 1)[1]
                    words = statement.split()
                    if not words:
                        continue
                    head = words[0]
                else:
                    continue
            if head in ("input", "output"):
                names = self.port_bits(statement)
                (self.inputs if head == "input" else self.output_ports).update(names)
                continue
            if head == "assign":
                lhs, rhs = statement.split("assign", 1)[1].split("=")
                raise SystemExit(f"assign statements are not handled: {lhs.strip()} = {rhs.strip()}")
            match = instance.match(statement)
            if not match:
                raise SystemExit(f"unparsed statement: {statement.strip()[:120]}")
            master, name, body = match.groups()
            name = name.lstrip("\\").strip()
            if master not in outputs:
                raise SystemExit(f"no LEF macro {master} for {name}")
            self.cells[name] = master
            self.pins[name] = {}
            for pin, net in connection.findall(body):
                for bit, bit_net in self.pin_bits(pin, net):
                    self.pins[name][bit] = bit_net
                    if bit in outputs[master] and bit_net:
                        if bit_net in self.driver:
                            raise SystemExit(f"net {bit_net} has two drivers")
                        self.driver[bit_net] = (name, bit)
        self.outputs = outputs

    @staticmethod
    def pin_bits(pin, net):
        net = net.strip()
        if not net.startswith("{"):
            return [(pin, net.lstrip("\\").strip())]
        nets = [n.strip().lstrip("\\").strip() for n in net.strip("{}").split(",")]
        return [(f"{pin}[{len(nets) - 1 - i}]", n) for i, n in enumerate(nets)]

    @staticmethod
    def port_bits(statement):
        body = statement.split(None, 1)[1]
        width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", body, re.S)
        if width:
            high, low, rest = int(width.group(1)), int(width.group(2)), width.group(3)
            bits = range(min(high, low), max(high, low) + 1)
            return {f"{name.strip()}[{bit}]" for name in rest.split(",") for bit in bits}
        return {name.strip() for name in body.split(",")}

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]))

    def input_pins(self, name):
        master = self.cells[name]
        return sorted(p for p in self.pins[name] if p not in self.outputs[master])


def read_liberty_functions(paths):
    functions = defaultdict(dict)
    cell = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
    pin = re.compile(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)")
    function = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = pin_name = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = cell.match(line)
                if match:
                    name, pin_name = match.group(1), None
                    continue
                match = pin.match(line)
                if match:
                    pin_name = match.group(1)
                    continue
                match = function.match(line)
                if match and name and pin_name:
                    functions[name][pin_name] = match.group(1)
    return functions


def python_expression(function):
    text = function.replace("*", " & ").replace("+", " | ").replace("!", " ~")
    if re.search(r"[^\w\s&|~()]", text):
        raise SystemExit(f"unparsed cell function: {function}")
    return text.strip()


class Values:
    """Bit-parallel simulation of every net from random values at the boundaries."""

    def __init__(self, netlist, functions, width, seed):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.memo = {}
        self.compiled = {}

    def boundary(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(self.width)

    def leaf(self, net):
        netlist = self.netlist
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            return self.mask if int(net.split("'")[1][1:], 2 if "'b" in net else 16) else 0
        if net in netlist.inputs:
            return self.boundary(("port", net))
        driver = netlist.driver.get(net)
        if driver is None:
            raise SystemExit(f"undriven net {net}")
        name, pin = driver
        if netlist.sequential(name):
            return self.boundary(("register", name, pin))
        return None

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise SystemExit(f"no function for {master}/{pin}")
            self.compiled[key] = compile(python_expression(text), key[0], "eval")
        return self.compiled[key]

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = leaf
                stack.pop()
                continue
            name, pin = self.netlist.driver[top]
            inputs = {p: self.netlist.pins[name][p] for p in self.netlist.input_pins(name)}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.memo[n] for p, n in inputs.items()}
            self.memo[top] = eval(self.function(self.netlist.cells[name], pin), {}, values) & self.mask
            stack.pop()
        return self.memo[net]


class Cones:
    """Fan-in cones, cut at registers, macros and ports."""

    def __init__(self, netlist):
        self.netlist = netlist

    def leaf(self, net):
        netlist = self.netlist
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            return ("const", net)
        if net in netlist.inputs:
            return ("port", net)
        driver = netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if netlist.sequential(name):
            return ("register", name, pin)
        return None

    def cells_of(self, net, cells):
        stack = [net]
        while stack:
            top = stack.pop()
            if self.leaf(top) is not None:
                continue
            name, _ = self.netlist.driver[top]
            if name in cells:
                continue
            cells.add(name)
            stack.extend(self.netlist.pins[name][p] for p in self.netlist.input_pins(name))
        return cells


def ends(netlist):
    """Every cone end: register and macro inputs but clocks, and output ports."""
    for name in sorted(netlist.cells):
        if netlist.sequential(name):
            for pin in netlist.input_pins(name):
                if pin not in CLOCK_PINS:
                    yield ("pin", name, pin), netlist.pins[name][pin]
    for port in sorted(netlist.output_ports):
        yield ("port", port), port


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("patch")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--seed", default="kvg")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = read_lef_outputs(args.lef)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    old_cones = Cones(old)
    new_cones = Cones(new)
    functions = read_liberty_functions(args.liberty)
    old_values = Values(old, functions, args.width, args.seed)
    new_values = Values(new, functions, args.width, args.seed)

    old_registers = {n for n in old.cells if old.sequential(n)}
    new_registers = {n for n in new.cells if new.sequential(n)}
    if old_registers != new_registers:
        added = sorted(new_registers - old_registers)
        removed = sorted(old_registers - new_registers)
        raise SystemExit(f"registers differ: added {added[:10]}, removed {removed[:10]}")

    changed = []
    for end, net in ends(new):
        old_net = old.pins[end[1]][end[2]] if end[0] == "pin" else end[1]
        if new_values.value(net) != old_values.value(old_net):
            changed.append((end, net))
    if not changed:
        raise SystemExit("no cone changed")

    cells = set()
    for _, net in changed:
        new_cones.cells_of(net, cells)
    old_cells = set()
    for end, _ in changed:
        old_net = old.pins[end[1]][end[2]] if end[0] == "pin" else end[1]
        old_cones.cells_of(old_net, old_cells)

    prefix = args.prefix

    def net_key(net):
        leaf = new_cones.leaf(net)
        if leaf is None:
            return f"new {tcl_word(prefix + net)}"
        if leaf[0] == "register":
            return f"pin {tcl_word(leaf[1])} {leaf[2]}"
        if leaf[0] == "port":
            return f"port {tcl_word(leaf[1])}"
        if leaf[0] == "const":
            return f"const {int(leaf[1].split(chr(39))[1][1:], 2 if 'b' in leaf[1] else 16)}"
        raise SystemExit(f"cone reaches an undriven net: {net}")

    with open(args.patch, "w") as patch:
        patch.write("# Generated by flow/eco_cones.py from the synthesized netlists "
                    f"{args.old} and {args.new}. Do not edit.\n")
        patch.write("set eco_cells {\n")
        for name in sorted(cells):
            patch.write(f"  {{{tcl_word(prefix + name)} {new.cells[name]}}}\n")
        patch.write("}\n")
        patch.write("set eco_connections {\n")
        for name in sorted(cells):
            for pin, net in sorted(new.pins[name].items()):
                patch.write(f"  {{{tcl_word(prefix + name)} {pin} {net_key(net)}}}\n")
        patch.write("}\n")
        patch.write("set eco_ends {\n")
        for end, net in changed:
            if end[0] == "pin":
                patch.write(f"  {{pin {tcl_word(end[1])} {end[2]} {net_key(net)}}}\n")
            else:
                patch.write(f"  {{port {tcl_word(end[1])} {net_key(net)}}}\n")
        patch.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"cone ends compared: {sum(1 for _ in ends(new))}, "
                     f"{args.width} random values each\n")
        report.write(f"changed ends: {len(changed)}\n")
        for end, _ in changed:
            report.write("  " + " ".join(end[1:]) + "\n")
        report.write(f"cells in the new cones: {len(cells)}\n")
        report.write(f"cells in the old cones (synthesized netlist): {len(old_cells)}\n")
        usage = defaultdict(int)
        for name in cells:
            usage[new.cells[name]] += 1
        for master, count in sorted(usage.items()):
            report.write(f"  {master} {count}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    sys.exit(main())
