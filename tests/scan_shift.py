#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a gate netlist and checks it at scan_out."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import kit_cells  # noqa: E402
from scan_netlist import SCAN_FLOP, Netlist, NetlistError, read_chains  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHAINS = 16
BENCH = "tests/scan_shift_tb.sv"
RESULT = re.compile(r"^chain (\d+) (pass|FAIL)\b")
TIME_LIMIT_S = 600


def default_netlist():
    final = ROOT / "build/kvg/final.v"
    return final if final.exists() else ROOT / "build/kvg/place.v"


def chain_expectations(netlist, chains):
    """Length and output inversion of each chain, from the chain list and the netlist.

    Each link is also traced back through buffers and inverters, and a link that does not come from
    the previous flop of the list (or from scan_in for the first) marks the chain as failed, because
    a list that does not match the netlist cannot give the expected lengths.
    """
    problems = {}
    expected = {}
    outputs = {}
    for instance, pins in netlist.pins.items():
        if SCAN_FLOP.match(netlist.cells[instance]):
            outputs[pins.get("QN")] = instance
    for chain in range(CHAINS):
        flops = chains.get(chain, [])
        notes = problems.setdefault(chain, [])
        if not flops:
            notes.append("not in the chain list")
            continue
        inversions = 0
        previous = f"scan_in[{chain}]"
        for position, flop in enumerate(flops):
            cell = netlist.cells.get(flop)
            if cell is None:
                notes.append(f"{flop} is not in the netlist")
                previous = None
                continue
            if not SCAN_FLOP.match(cell):
                notes.append(f"{flop} is a {cell}, not a scan flop")
                previous = None
                continue
            count, source = netlist.inversions_behind(netlist.pins[flop].get("SI"))
            source = outputs.get(source, source)
            if previous is not None and source != previous:
                notes.append(f"position {position} ({flop}) shifts from {source}, not from {previous}")
            inversions += count + 1
            previous = flop
        count, source = netlist.inversions_behind(f"scan_out[{chain}]")
        source = outputs.get(source, source)
        if previous is not None and source != previous:
            notes.append(f"scan_out[{chain}] comes from {source}, not from {previous}")
        inversions += count
        expected[chain] = (len(flops), inversions % 2)
    extra = sorted(set(chains) - set(range(CHAINS)))
    if extra:
        raise NetlistError(f"the chain list names chains {extra}, beyond scan_out[{CHAINS - 1}]")
    return expected, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="default build/kvg/final.v, else build/kvg/place.v")
    parser.add_argument("--chains", help="chain list of the stitch, default the one beside the netlist")
    parser.add_argument("--work", help="folder for the run's files, default build/simchk/scan")
    args = parser.parse_args()
    started = time.monotonic()

    netlist_path = pathlib.Path(os.path.abspath(args.netlist)) if args.netlist else default_netlist()
    chains_path = pathlib.Path(os.path.abspath(args.chains)) if args.chains \
        else netlist_path.parent / "scan_chains.txt"
    work = pathlib.Path(os.path.abspath(args.work)) if args.work else ROOT / "build/simchk/scan"
    os.chdir(ROOT)
    work.mkdir(parents=True, exist_ok=True)
    simulator = shlex.split(os.environ.get("SIM_NETLIST_RUN", ""))
    if not simulator:
        print("SIM_NETLIST_RUN is not set (tools/sim_checks.mk)")
        print(f"0 passed, {CHAINS} failed")
        return 1

    try:
        netlist = Netlist(netlist_path)
        chains = read_chains(chains_path)
        expected, problems = chain_expectations(netlist, chains)
    except (OSError, NetlistError) as error:
        print(f"scan shift: {error}")
        print(f"0 passed, {CHAINS} failed")
        return 1
    for chain, notes in sorted(problems.items()):
        if notes:
            more = f" ({len(notes) - 1} more)" if len(notes) > 1 else ""
            print(f"chain {chain} list: {notes[0]}{more}")
    print(f"scan shift on {os.path.relpath(netlist_path, ROOT)} ({len(netlist.cells)} instances)"
          f" with {os.path.relpath(chains_path, ROOT)}")

    cells = kit_cells.make_copies(kit_cells.flavours_of([netlist_path]), work / "cells")
    file_list = work / "files.f"
    macros = sorted(str(path) for path in (ROOT / "macros").glob("*.v"))
    sources = [str(path) for path in cells] + macros + [str(netlist_path), BENCH]
    file_list.write_text("\n".join(sources) + "\n")

    # A chain without a length gets 0, which the bench fails.
    plusargs = []
    for chain in range(CHAINS):
        length, invert = expected.get(chain, (0, 0))
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={invert}"]
    command = simulator + ["-f", str(file_list), "--top", "scan_shift_tb"] + plusargs
    (work / "command.txt").write_text(shlex.join(command) + "\n")

    log_path = work / "sim.log"
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=TIME_LIMIT_S)
        output, status = run.stdout, run.returncode
    except subprocess.TimeoutExpired as timeout:
        output = timeout.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output += f"\nsimulation stopped after {TIME_LIMIT_S} s\n"
        status = None
    log_path.write_text(output)

    results = {}
    for line in output.splitlines():
        match = RESULT.match(line)
        if match:
            print(line)
            results[int(match.group(1))] = match.group(2) == "pass"
    if status != 0:
        tail = [line for line in output.splitlines() if line.startswith(("ERROR", "FATAL"))][:6]
        tail = tail or output.strip().splitlines()[-12:]
        print(f"simulator exit status {status}, log {log_path}:")
        print("\n".join("    " + line for line in tail))

    # A chain passes when its list matches the netlist and the bench passed it. A simulator that
    # stopped with an error while every chain passed counts against all of them.
    if status != 0 and all(results.get(chain) for chain in range(CHAINS)):
        results = {}
    passed = 0
    for chain in range(CHAINS):
        if chain not in results:
            print(f"chain {chain} FAIL: no result from the simulator")
        elif results[chain] and problems.get(chain):
            print(f"chain {chain} FAIL: shifts, but the chain list does not match the netlist")
        elif results[chain]:
            passed += 1
    print(f"scan shift took {time.monotonic() - started:.0f} s")
    print(f"{passed} passed, {CHAINS - passed} failed")
    return 0 if passed == CHAINS else 1


if __name__ == "__main__":
    sys.exit(main())
