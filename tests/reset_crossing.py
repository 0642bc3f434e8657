#!/usr/bin/env python3
"""Runs the reset-domain crossing check of kvg on one RTL folder at both APB clock rates."""

import argparse
import concurrent.futures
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
BENCH = ROOT / "tests/reset_crossing_tb.sv"
CASES = ["report_rst_n", "count_rst_n", "base_presetn", "report_presetn", "base_power_up"]
PCLK_NS = ["10.0", "12.5"]
RESULT = re.compile(r"^case (\w+) pclk ([0-9.]+) ns (PASS|FAIL): (.*)$")
ROUNDS = re.compile(r"^(?:(\d+) of )?(\d+) rounds")
TIME_LIMIT_S = 240


def simulate(command, log_path):
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=TIME_LIMIT_S)
        output, status = run.stdout, run.returncode
    except subprocess.TimeoutExpired as timeout:
        output = timeout.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output += f"\nsimulation stopped after {TIME_LIMIT_S} s\n"
        status = f"stopped after {TIME_LIMIT_S} s"
    except OSError as error:
        output = f"the simulator did not start: {error}\n"
        status = "not started"
    log_path.write_text(output)
    return output, status


def judge(case, rate, output, status, log_path):
    """Returns (passed, rounds, failed rounds, text) for one run."""
    found = None
    for line in output.splitlines():
        match = RESULT.match(line)
        if match and match.group(1) == case and float(match.group(2)) == float(rate):
            found = match
    if not found:
        tail = [line for line in output.splitlines() if line.startswith(("ERROR", "FATAL", "FAIL"))][:3]
        tail = tail or output.strip().splitlines()[-3:]
        how = f"exit status {status}" if isinstance(status, int) else status
        return False, 0, None, f"FAIL: no result ({how}, log {log_path}): " + " / ".join(tail)
    text = f"{found.group(3)}: {found.group(4)}"
    counts = ROUNDS.match(found.group(4))
    rounds = int(counts.group(2)) if counts else 0
    failed = int(counts.group(1)) if counts and counts.group(1) else None
    if found.group(3) == "PASS" and status != 0:
        return False, rounds, None, f"FAIL: the bench passed, but the simulator exited with {status} (log {log_path})"
    return found.group(3) == "PASS", rounds, failed, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-dir", required=True, help="folder with the RTL files of kvg")
    parser.add_argument("--work", help="folder for the run's files, default build/simchk/reset_crossing")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once, default 4")
    parser.add_argument("--case", action="append", choices=CASES, help="run only this case (repeatable)")
    args = parser.parse_args()
    cases = args.case or CASES
    rtl_dir = pathlib.Path(os.path.abspath(args.rtl_dir))
    work = pathlib.Path(os.path.abspath(args.work)) if args.work else ROOT / "build/simchk/reset_crossing"
    started = time.monotonic()

    def give_up(message):
        print(f"reset crossing: {message}")
        for case in cases:
            print(f"case {case} FAIL: not run")
        print(f"reset crossing: 0 passed, {len(cases)} failed")
        return 1

    simulator = shlex.split(os.environ.get("SIM_RTL_RUN", ""))
    if not simulator:
        return give_up("SIM_RTL_RUN is not set (tools/sim_checks.mk)")
    design = sorted(str(path) for path in rtl_dir.glob("*.sv"))
    if not design:
        return give_up(f"no RTL files in {rtl_dir}")

    # File list
    work.mkdir(parents=True, exist_ok=True)
    cells = kit_cells.make_copies(kit_cells.flavours_of(design), work / "cells")
    macros = sorted(str(path) for path in (ROOT / "macros").glob("*.v"))
    file_list = work / "files.f"
    file_list.write_text("\n".join([str(path) for path in cells] + macros + design + [str(BENCH)]) + "\n")
    base_command = simulator + ["-f", str(file_list), "--top", "reset_crossing_tb"]
    (work / "command.txt").write_text(shlex.join(base_command + ["+case=CASE", "+pclk_ns=PERIOD"]) + "\n")
    print(f"reset crossing on {os.path.relpath(rtl_dir, ROOT)}")

    # Simulations
    runs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for case in cases:
            for rate in PCLK_NS:
                log_path = work / f"{case}_{rate.replace('.', '_')}.log"
                command = base_command + [f"+case={case}", f"+pclk_ns={rate}"]
                runs[case, rate] = (pool.submit(simulate, command, log_path), log_path)

    # Verdicts
    passed = 0
    for case in cases:
        results = []
        for rate in PCLK_NS:
            future, log_path = runs[case, rate]
            output, status = future.result()
            results.append((rate,) + judge(case, rate, output, status, log_path))
        if all(result[1] for result in results):
            passed += 1
            print(f"case {case} PASS: {sum(result[2] for result in results)} rounds")
        else:
            parts = []
            for rate, ok, rounds, failed, _ in results:
                if ok:
                    continue
                if failed is not None:
                    parts.append(f"{failed} of {rounds} rounds at pclk {rate} ns")
                else:
                    parts.append(f"pclk {rate} ns")
            print(f"case {case} FAIL: " + ", ".join(parts))
        for rate, _, _, _, text in results:
            print(f"    pclk {rate} ns {text}")
    print(f"reset crossing took {time.monotonic() - started:.0f} s")
    print(f"reset crossing: {passed} passed, {len(cases) - passed} failed")
    return 0 if passed == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
