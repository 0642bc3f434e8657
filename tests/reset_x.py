#!/usr/bin/env python3
"""Checks in four states that the control outputs of kvg are known and at rest after both resets."""

import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import kit_cells  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = "tests/reset_x_tb.sv"
ORDERS = ["core_first", "apb_first"]
OUTPUTS = (["idx_ready", "m_axi_arvalid", "m_axi_rready"]
           + [f"cons{port}_{kind}" for kind in ("valid", "last", "error") for port in range(4)]
           + ["apb_pready", "apb_pslverr"])
RESULT = re.compile(r"^(\w+) (\w+) (pass|FAIL)\b")
TIME_LIMIT_S = 300


def run_order(command, order, log_path):
    try:
        run = subprocess.run(command + [f"+order={order}"], stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=TIME_LIMIT_S)
        output, status = run.stdout, run.returncode
    except subprocess.TimeoutExpired as timeout:
        output = timeout.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output += f"\nsimulation stopped after {TIME_LIMIT_S} s\n"
        status = None
    log_path.write_text(output)
    return output, status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="a gate netlist of kvg instead of the RTL")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file RTL")
    parser.add_argument("--work", help="folder for the run's files, default build/simchk/reset")
    args = parser.parse_args()
    work = pathlib.Path(os.path.abspath(args.work)) if args.work else ROOT / "build/simchk/reset"
    netlist = os.path.abspath(args.netlist) if args.netlist else None
    replacements = {}
    for entry in args.replace:
        original, _, copy = entry.partition("=")
        replacements[os.path.relpath(os.path.abspath(original), ROOT)] = os.path.abspath(copy) if copy else ""
    os.chdir(ROOT)
    started = time.monotonic()
    items = len(ORDERS) * len(OUTPUTS)

    variable = "SIM_NETLIST_RUN" if netlist else "SIM_RTL_RUN"
    simulator = shlex.split(os.environ.get(variable, ""))
    if not simulator:
        print(f"{variable} is not set (tools/sim_checks.mk)")
        print(f"0 passed, {items} failed")
        return 1

    if netlist and replacements:
        print("reset x: --replace takes RTL files, not a netlist")
        print(f"0 passed, {items} failed")
        return 1
    for original, copy in replacements.items():
        if not copy or not pathlib.Path(copy).is_file():
            print(f"reset x: no copy to simulate in place of {original}")
            print(f"0 passed, {items} failed")
            return 1

    work.mkdir(parents=True, exist_ok=True)
    if netlist:
        design = [netlist]
        flavours = kit_cells.flavours_of(design)
    else:
        design = json.loads((ROOT / "design.json").read_text())["files"]
        unknown = sorted(set(replacements) - set(design))
        if unknown:
            print(f"reset x: {unknown} are not RTL files of design.json")
            print(f"0 passed, {items} failed")
            return 1
        design = [replacements.get(path, path) for path in design]
        flavours = kit_cells.flavours_of(design)
    cells = kit_cells.make_copies(flavours, work / "cells") if flavours else []
    macros = sorted(str(path) for path in (ROOT / "macros").glob("*.v"))
    file_list = work / "files.f"
    file_list.write_text("\n".join([str(path) for path in cells] + macros + design + [BENCH]) + "\n")
    command = simulator + ["-f", str(file_list), "--top", "reset_x_tb"]
    (work / "command.txt").write_text(shlex.join(command) + "\n")
    replaced = ", ".join(os.path.relpath(copy, ROOT) for copy in replacements.values())
    print(f"reset x on {os.path.relpath(netlist, ROOT) if netlist else 'the RTL'}"
          + (f" with {replaced}" if replaced else ""))

    passed = 0
    for order in ORDERS:
        output, status = run_order(command, order, work / f"{order}.log")
        results = {}
        for line in output.splitlines():
            match = RESULT.match(line)
            if match and match.group(1) == order:
                print(line)
                results[match.group(2)] = match.group(3) == "pass"
        if status != 0:
            tail = [line for line in output.splitlines() if line.startswith(("ERROR", "FATAL"))][:6]
            tail = tail or output.strip().splitlines()[-12:]
            print(f"{order}: simulator exit status {status}, log {work / (order + '.log')}:")
            print("\n".join("    " + line for line in tail))
            if all(results.get(name) for name in OUTPUTS):
                results = {}
        for name in OUTPUTS:
            if name not in results:
                print(f"{order} {name} FAIL: no result from the simulator")
            elif results[name]:
                passed += 1
    print(f"reset x took {time.monotonic() - started:.0f} s")
    print(f"{passed} passed, {items - passed} failed")
    return 0 if passed == items else 1


if __name__ == "__main__":
    sys.exit(main())
