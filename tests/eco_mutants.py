#!/usr/bin/env python3
"""Runs the ECO's testbench on each mutant of the changed RTL and fails on a survivor."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH_LINE = re.compile(r"^(PASS|FAIL|ERROR)\s+bench\s")
CHECK_NOT_RUN = re.compile(r"FAIL: (not run|no result|the bench passed, but the simulator exited)")


def run_check(folder, name):
    """Runs tests/NAME.py on the mutant's RTL: ("passed", None), ("caught", first failing case) or ("error", reason)."""
    log = folder / f"{name}.log"
    title = name.replace("_", " ")
    result = subprocess.run([sys.executable, str(ROOT / "tests" / f"{name}.py"), "--rtl-dir", str(folder / "src/rtl"),
                             "--work", str(folder / name)], cwd=ROOT, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    total = re.match(rf"^{title}: (\d+) passed, (\d+) failed$", lines[-1]) if lines else None
    cases = [line for line in lines if line.startswith("case ")]
    failing = [line for line in cases if " FAIL" in line]

    # A check that did not take every case to its verdict neither passes nor catches
    not_run = [line.strip() for line in lines if CHECK_NOT_RUN.search(line)]
    if result.returncode not in (0, 1) or "Traceback" in result.stderr:
        return "error", f"the {title} check crashed (exit {result.returncode}); see {log}"
    if not_run:
        return "error", f"the {title} check did not run: {not_run[0]}; see {log}"
    if not total:
        return "error", f"the {title} check gave no total (exit {result.returncode}); see {log}"
    passed, failed = int(total.group(1)), int(total.group(2))
    if passed + failed != len(cases):
        return "error", f"the {title} check printed {len(cases)} cases for {passed + failed}; see {log}"
    if result.returncode == 0 and failed == 0 and passed > 0 and not failing:
        return "passed", None
    if result.returncode == 1 and failed > 0 and len(failing) == failed:
        return "caught", failing[0]
    return "error", f"the {title} check ended with exit {result.returncode} and {failed} failed; see {log}"


def run_mutant(patch, source, design, runs, work, config, jobs, crossing, skew):
    folder = work / patch.stem
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source, folder / "src")
    applied = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(folder / "src"), "-i", str(patch)],
                             capture_output=True, text=True)
    if applied.returncode != 0:
        return patch.stem, "error", "the patch does not apply: " + applied.stdout.strip().splitlines()[-1]
    subprocess.run([sys.executable, str(ROOT / "eco/design_json.py"), str(design), str(folder / "design.json"),
                    str(folder / "src"), *runs], check=True)
    command = ["signoff", "run", str(config), "-D", f"build_dir={folder}",
               "--only", "bench", "--out", str(folder / "signoff"), "-j", str(jobs)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "signoff.log").write_text(result.stdout + result.stderr)
    verdicts = [BENCH_LINE.match(line) for line in result.stdout.splitlines()]
    verdicts = [match.group(1) for match in verdicts if match]
    if verdicts == ["FAIL"]:
        failed = [line.strip() for line in result.stdout.splitlines() if line.strip().startswith("fail run/")]
        return patch.stem, "caught", failed[0] if failed else "bench failed"
    if verdicts != ["PASS"]:
        return patch.stem, "error", f"no bench verdict (exit {result.returncode}); see {folder / 'signoff.log'}"

    passed = ["every bench run"]
    for wanted, name, label in ((crossing, "reset_crossing", "crossing check"), (skew, "reset_skew", "skew check")):
        if not wanted:
            continue
        verdict, detail = run_check(folder, name)
        if verdict == "caught":
            return patch.stem, "caught", f"{label}: {detail}"
        if verdict == "error":
            return patch.stem, "error", detail
        passed.append(f"the {label}")
    if len(passed) == 1:
        return patch.stem, "survived", "every bench run passed"
    return patch.stem, "survived", ", ".join(passed[:-1]) + " and " + passed[-1] + " passed"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutants", nargs="+", type=pathlib.Path, help="patch files for patch -p1")
    parser.add_argument("--source", type=pathlib.Path, required=True, help="the patched tree with rtl/ and tb/")
    parser.add_argument("--design", type=pathlib.Path, default=ROOT / "design.json")
    parser.add_argument("--run", action="append", default=[], help="a testbench run that the patch adds")
    parser.add_argument("--config", type=pathlib.Path, default=ROOT / "signoff/kvg_eco.toml")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--crossing", action="store_true",
                        help="run the reset crossing check on a mutant that the bench does not catch")
    parser.add_argument("--skew", action="store_true",
                        help="run the reset skew check on a mutant that the other checks do not catch")
    parser.add_argument("--parallel", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    work = pathlib.Path(os.path.abspath(args.work))
    work.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(args.parallel) as pool:
        futures = [pool.submit(run_mutant, patch.absolute(), args.source.absolute(), args.design.absolute(), args.run, work,
                               args.config.absolute(), args.jobs, args.crossing, args.skew) for patch in sorted(args.mutants)]
        results = [future.result() for future in futures]

    for name, verdict, detail in results:
        print(f"{name} {verdict}: {detail}")
    caught = sum(1 for _, verdict, _ in results if verdict == "caught")
    others = len(results) - caught
    print(f"{caught} of {len(results)} mutants caught, {others} not")
    return 0 if others == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
