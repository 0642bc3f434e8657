#!/usr/bin/env python3
"""Maps the changed logic of a metal-only fix onto the spare cell types.

The fix adds registers to one module and feeds the loads of one existing register's output from new
logic instead. Yosys cuts the cone of that logic and of the new registers' next states out of the
patched RTL, with the new and the existing register outputs as inputs, and maps it with ABC to a
library that holds only the spare gate types. The result is a Tcl patch for flow/metal_eco.tcl.
"""

import argparse
import gzip
import json
import os
import re
import subprocess
import sys


def liberty_cells(path, names):
    """The library of one Liberty file cut down to the named cells that it holds, or None."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    first = re.search(r"^\s*cell\s*\(", text, re.M)
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        name = match.group(1)
        if name not in names:
            continue
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    cells[name] = text[match.start():index + 1]
                    break
    if not cells:
        return None, cells
    return text[:first.start()] + "\n".join(cells.values()) + "\n}\n", cells


def run_yosys(script, log):
    with open(log, "w") as out:
        result = subprocess.run(["yosys", "-q", "-l", log + ".full", "-p", script], stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit("spare_patch: yosys failed, see %s" % log)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True, help="the patched RTL files that the module needs")
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", required=True, help="the module's instance name in the layout")
    parser.add_argument("--new-register", action="append", required=True, help="a register that the fix adds")
    parser.add_argument("--source-register", required=True, help="the existing register whose loads move")
    parser.add_argument("--replacement", required=True, help="the signal that takes over those loads")
    parser.add_argument("--reset-register", required=True, help="the layout's register that drives the module's rst_n")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--gates", nargs="+", required=True, help="the spare gate types that the logic may use")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # ABC failed (status B) when the first library held only the inverter and
    # the buffer, so the library with the most cells goes first.
    parts = []
    found = set()
    for path in args.liberty:
        text, cells = liberty_cells(path, set(args.gates) - found)
        if text:
            parts.append((len(cells), text))
            found.update(cells)
    libraries = []
    for index, (count, text) in enumerate(sorted(parts, key=lambda part: -part[0])):
        libraries.append(os.path.join(args.work, "spare_gates_%d.lib" % index))
        with open(libraries[-1], "w") as handle:
            handle.write(text)
    missing = sorted(set(args.gates) - found)
    if missing:
        raise SystemExit("spare_patch: no Liberty cell for %s" % ", ".join(missing))

    # The cone, with register outputs as inputs and next states as outputs
    cone_json = os.path.join(args.work, "cone.json")
    registers = [args.source_register] + args.new_register
    flops = " ".join("w:%s %%ci1:+$dff[Q]" % name for name in registers)
    ends = " ".join(["w:%s" % args.replacement] + ["w:%s.d %%u" % name for name in args.new_register])
    run_yosys("; ".join([
        "read_slang %s --top %s" % (" ".join(args.rtl), args.module),
        "hierarchy -top %s" % args.module,
        "proc", "flatten", "opt_clean", "opt_dff -nodffe -nosdff", "opt_clean",
        "select -set flops %s" % flops,
        "expose -evert-dff @flops",
        "expose w:%s" % args.replacement,
        "select -set keep %s %%ci*" % ends,
        "delete @keep %n",
        "opt_clean -purge",
        "rename %s cone" % args.module,
        "write_json %s" % cone_json,
    ]), os.path.join(args.work, "cone.log"))
    cone = json.load(open(cone_json))["modules"]["cone"]
    ports = cone["ports"]

    # Polarity
    # Scan flops give only QN, so every register output comes inverted, and the
    # moved loads read the inverted source register. A cut register output is
    # a port whose name ends in .q, since the RTL's own ports hold no dot.
    wrapper_ports = []
    body = []
    for name, port in sorted(ports.items()):
        width = len(port["bits"])
        ident = "\\%s " % name
        decl = "[%d:0] " % (width - 1) if width > 1 else ""
        register = name[:-2] if name.endswith((".q", ".d")) else None
        if port["direction"] == "input" and register in args.new_register:
            wrapper_ports.append("input %snew_%s_n" % (decl, register))
            body.append(".%s(~new_%s_n)" % (ident, register))
        elif port["direction"] == "input" and register:
            wrapper_ports.append("input %ssource_n" % decl)
            body.append(".%s(~source_n)" % ident)
        elif port["direction"] == "input":
            wrapper_ports.append("input %sport_%s" % (decl, name))
            body.append(".%s(port_%s)" % (ident, name))
        elif name == args.replacement:
            wrapper_ports.append("output %sreplacement_n" % decl)
            body.append(".%s(replacement)" % ident)
        elif register in args.new_register:
            wrapper_ports.append("output %snew_%s_d" % (decl, register))
            body.append(".%s(new_%s_d)" % (ident, register))
        else:
            raise SystemExit("spare_patch: the cone has a port %s that the patch cannot connect" % name)
    sources = [port for port in wrapper_ports if port.endswith("source_n")]
    if len(sources) != 1:
        raise SystemExit("spare_patch: the cone reads %d existing registers, expected the source register alone" % len(sources))
    wrapper = os.path.join(args.work, "patch.v")
    with open(wrapper, "w") as handle:
        handle.write("module patch(%s);\n" % ", ".join(wrapper_ports))
        handle.write("  wire replacement;\n")
        handle.write("  cone cut(%s);\n" % ", ".join(body))
        handle.write("  assign replacement_n = ~replacement;\n")
        handle.write("endmodule\n")

    # Mapping onto the spare types
    mapped_json = os.path.join(args.work, "mapped.json")
    run_yosys("; ".join([
        "read_json %s" % cone_json,
        "read_verilog %s" % wrapper,
        "hierarchy -top patch", "flatten", "opt", "techmap", "opt",
        "abc %s" % " ".join("-liberty %s" % path for path in libraries),
        "opt_clean -purge",
        "write_json %s" % mapped_json,
        "write_verilog -noattr %s" % os.path.join(args.work, "mapped.v"),
    ]), os.path.join(args.work, "map.log"))
    mapped = json.load(open(mapped_json))["modules"]["patch"]

    # Nets of the patch: a port bit by its wrapper name, others by number
    names = {}
    for name, port in mapped["ports"].items():
        for index, bit in enumerate(port["bits"]):
            names[bit] = "%s[%d]" % (name, index) if len(port["bits"]) > 1 else name
    for bit in ("0", "1"):
        names[bit] = "const%s" % bit
    gates = []
    problems = []
    for cell_name, cell in sorted(mapped["cells"].items()):
        if cell["type"] not in args.gates:
            problems.append("%s is a %s" % (cell_name, cell["type"]))
            continue
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            bit = bits[0]
            pins.append("%s %s" % (pin, names.get(bit, "n%s" % bit)))
        gates.append((cell["type"], pins))
    if problems:
        raise SystemExit("spare_patch: cells outside the spare types: %s" % "; ".join(problems))

    widths = {name: len(mapped["ports"]["new_%s_n" % name]["bits"]) for name in args.new_register}
    with open(args.out, "w") as out:
        out.write("# Patch of the metal-only fix, written by flow/spare_patch.py from the patched RTL\n")
        out.write("set patch_instance {%s}\n" % args.instance)
        out.write("set patch_source_register {%s}\n" % args.source_register)
        out.write("set patch_reset_register {%s}\n" % args.reset_register)
        out.write("set patch_new_registers {%s}\n" % " ".join("{%s %d}" % item for item in widths.items()))
        out.write("set patch_gates {\n")
        for master, pins in gates:
            out.write("  {%s {%s}}\n" % (master, " ".join("{%s}" % pin for pin in pins)))
        out.write("}\n")
    counts = {}
    for master, _ in gates:
        counts[master] = counts.get(master, 0) + 1
    print("spare_patch: %d gates (%s) and %d new register bits" % (
        len(gates), ", ".join("%d %s" % (count, master) for master, count in sorted(counts.items())), sum(widths.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
