#!/usr/bin/env python3
"""Runs the reset-skew check of kvg (races D5 to D8) on one RTL folder."""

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
BENCH = ROOT / "tests/reset_skew_tb.sv"
CASES = ["d5_report_rst_n", "d6_count_rst_n", "d7_base_presetn", "d8_report_presetn"]
RESULT = re.compile(r"^case (\w+) (PASS|FAIL): (.*)$")
TIME_LIMIT_S = 240

# Flops whose reset the bench delivers late, by file: register or instance, reset port, group and
# bits. A group's flops read the wire RESET_GROUP (rst_n_d5_a, say), which the bench forces to a
# delayed copy of the reset. Bits left out keep the module's own reset. An instance has the group
# wire on its reset port, so a shared module such as kvg_sync2 is skewed in that instance alone.
# The settle count serves two races, so its group is forced by both d5 and d6.
GROUPS = {
    "kvg_event_sync.sv": [
        ("request", "rst_n", "d5_a", None),
        ("pending_flags", "rst_n", "d5_b", None),
        ("pending_overflow", "rst_n", "d5_b", None),
        ("pending_index", "rst_n", "d5_b", None),
        ("settle_count", "rst_n", "settle", None),
        ("acknowledge", "prst_n", "d8_b", None),
    ],
    "kvg_count_sync.sv": [
        ("held_tiles_fetched", "rst_n", "d6_a", (15, 0)),
        ("held_hits", "rst_n", "d6_a", (15, 0)),
        ("held_tiles_fetched", "rst_n", "d6_b", (31, 16)),
        ("held_hits", "rst_n", "d6_b", (31, 16)),
        ("acknowledge", "rst_n", "d6_b", None),
        ("request_synchronizer", "rst_n", "d6_c", None),
    ],
    "kvg_apb_regs.sv": [
        ("base", "rst_n", "d7_a", None),
        ("enable", "rst_n", "d7_a", None),
        ("reset_seen", "rst_n", "d7_b", None),
        ("status_flags", "rst_n", "d8_a", None),
        ("credit_overflow", "rst_n", "d8_a", None),
        ("error_index", "rst_n", "d8_a", None),
    ],
}


def find_blocks(text):
    """Yields (start, end) of every always_ff block, begin to its matching end."""
    for match in re.finditer(r"always_ff\s*@\(posedge\s+\w+\)\s*begin\b", text):
        depth = 0
        for token in re.finditer(r"\b(begin|end)\b", text[match.end() - 5:]):
            depth += 1 if token.group(1) == "begin" else -1
            if depth == 0:
                yield match.start(), match.end() - 5 + token.end()
                break


def width_of(text, register):
    match = re.search(r"\blogic\s*(?:\[(\d+):0\])?\s*" + register + r"\b", text)
    if not match:
        raise ValueError(f"no declaration of {register}")
    return int(match.group(1)) + 1 if match.group(1) else 1


def rename_reset(block, reset, group):
    return re.sub(r"\b" + reset + r"\b", f"{reset}_{group}", block)


def skew_instances(text, entries, notes, file_name):
    """Puts each listed instance on its group's reset wire and returns the text and the other entries."""
    registers = []
    for entry in entries:
        name, reset, group, _ = entry
        match = re.search(r"^[ \t]*\w+[ \t]+" + name + r"[ \t]*\([ \t]*\n.*?^[ \t]*\);", text, re.M | re.S)
        if not match:
            registers.append(entry)
            continue
        ports, count = re.subn(r"\(\s*" + reset + r"\s*\)", f"({reset}_{group})", match.group(0))
        if count != 1:
            raise ValueError(f"{file_name}: {name} has {count} connections to {reset}")
        text = text[:match.start()] + ports + text[match.end():]
        notes.append(f"{file_name}: instance {name} on {reset}_{group}")
    return text, registers


def skew_module(text, entries, notes, file_name):
    """Returns the module with each listed flop on its group's reset wire."""
    wires = sorted({(entry[1], entry[2]) for entry in entries})
    text, entries = skew_instances(text, entries, notes, file_name)
    resets = sorted({entry[1] for entry in entries})
    pieces = []
    declarations = []
    position = 0
    used = set()
    for start, end in list(find_blocks(text)):
        block = text[start:end]
        pieces.append(text[position:start])
        position = end
        block_resets = [reset for reset in resets if re.search(r"\b" + reset + r"\b", block)]
        registers = list(dict.fromkeys(re.findall(r"^\s*(\w+)\s*<=", block, re.M)))
        if not block_resets:
            pieces.append(block)
            continue

        # Groups of every bit in the block, None for the module's own reset
        plan = {}
        for register in registers:
            width = width_of(text, register)
            bits = [None] * width
            for name, reset, group, span in entries:
                if name != register or reset not in block_resets:
                    continue
                high, low = span if span else (width - 1, 0)
                for bit in range(low, high + 1):
                    bits[bit] = (reset, group)
                used.add((name, group))
            plan[register] = bits
        groups = list(dict.fromkeys(bit for bits in plan.values() for bit in bits))
        if groups == [None]:
            pieces.append(block)
            continue
        if len(groups) == 1:
            reset, group = groups[0]
            pieces.append(rename_reset(block, reset, group))
            notes.append(f"{file_name}: {', '.join(registers)} on {reset}_{group}")
            continue

        # Mixed block: one copy per group into shadow registers, merged bit by bit
        copies = []
        merges = []
        for register, bits in plan.items():
            width = len(bits)
            terms = []
            for choice in groups:
                suffix = f"{choice[1]}" if choice else "own"
                mask = "".join("1" if bits[bit] == choice else "0" for bit in reversed(range(width)))
                declarations.append(f"  logic [{width - 1}:0] {register}_{suffix};")
                terms.append(f"({register}_{suffix} & {width}'b{mask})")
            merges.append(f"  assign {register} = {' | '.join(terms)};")
        for choice in groups:
            suffix = f"{choice[1]}" if choice else "own"
            copy = block
            for register in plan:
                copy = re.sub(r"^(\s*)" + register + r"(\s*<=)", r"\g<1>" + f"{register}_{suffix}" + r"\2", copy,
                              flags=re.M)
            if choice:
                copy = rename_reset(copy, *choice)
            copies.append(copy)
        pieces.append("\n\n  ".join(copies) + "\n\n" + "\n".join(merges))
        described = []
        for register, bits in plan.items():
            names = sorted({f"{bit[0]}_{bit[1]}" for bit in bits if bit})
            if None in bits:
                names.append("its own reset")
            described.append(f"{register} on " + " and ".join(names))
        notes.append(f"{file_name}: " + "; ".join(described))
    pieces.append(text[position:])
    body = "".join(pieces)

    for name, _, group, _ in entries:
        if (name, group) not in used:
            notes.append(f"{file_name}: {name} has no reset here, so {group} leaves it as it is")

    # Group wires and shadow registers after the port list
    header = re.search(r"^\);\s*$", body, re.M)
    added = [f"  wire {reset}_{group} = {reset};" for reset, group in wires] + list(dict.fromkeys(declarations))
    return body[:header.end()] + "\n\n" + "\n".join(added) + "\n" + body[header.end():]


def write_design(rtl_dir, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    for old in out_dir.glob("*.sv"):
        old.unlink()
    notes = []
    paths = []
    for source in sorted(rtl_dir.glob("*.sv")):
        text = source.read_text()
        if source.name in GROUPS:
            text = skew_module(text, GROUPS[source.name], notes, source.name)
        target = out_dir / source.name
        target.write_text(text)
        paths.append(target)
    for name in GROUPS:
        if not (rtl_dir / name).is_file():
            raise FileNotFoundError(f"{name} is missing from {rtl_dir}")
    return paths, notes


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


def judge(case, output, status, log_path):
    found = None
    for line in output.splitlines():
        match = RESULT.match(line)
        if match and match.group(1) == case:
            found = match
    if not found:
        tail = [line for line in output.splitlines() if line.startswith(("ERROR", "FATAL", "FAIL"))][:3]
        tail = tail or output.strip().splitlines()[-3:]
        how = f"exit status {status}" if isinstance(status, int) else status
        return False, f"no result ({how}, log {log_path}): " + " / ".join(tail)
    if found.group(2) == "PASS" and status != 0:
        return False, f"the bench passed, but the simulator exited with {status} (log {log_path})"
    return found.group(2) == "PASS", found.group(3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-dir", required=True, help="folder with the RTL files of kvg")
    parser.add_argument("--work", help="folder for the run's files, default build/simchk/reset_skew")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once, default 4")
    parser.add_argument("--case", action="append", choices=CASES, help="run only this case (repeatable)")
    args = parser.parse_args()
    cases = args.case or CASES
    rtl_dir = pathlib.Path(os.path.abspath(args.rtl_dir))
    work = pathlib.Path(os.path.abspath(args.work)) if args.work else ROOT / "build/simchk/reset_skew"
    started = time.monotonic()

    def give_up(message):
        print(f"reset skew: {message}")
        for case in cases:
            print(f"case {case} FAIL: not run")
        print(f"reset skew: 0 passed, {len(cases)} failed")
        return 1

    simulator = shlex.split(os.environ.get("SIM_RTL_RUN", ""))
    if not simulator:
        return give_up("SIM_RTL_RUN is not set (tools/sim_checks.mk)")
    if not sorted(rtl_dir.glob("*.sv")):
        return give_up(f"no RTL files in {rtl_dir}")

    # Skewed copy of the RTL and file list
    work.mkdir(parents=True, exist_ok=True)
    try:
        design, notes = write_design(rtl_dir, work / "rtl")
    except (OSError, ValueError) as error:
        return give_up(f"the skewed copy could not be written: {error}")
    (work / "skew.txt").write_text("\n".join(notes) + "\n")
    cells = kit_cells.make_copies(kit_cells.flavours_of(design), work / "cells")
    macros = sorted(str(path) for path in (ROOT / "macros").glob("*.v"))
    file_list = work / "files.f"
    file_list.write_text("\n".join([str(path) for path in cells] + macros + [str(path) for path in design]
                                   + [str(BENCH)]) + "\n")
    base_command = simulator + ["-f", str(file_list), "--top", "reset_skew_tb"]
    (work / "command.txt").write_text(shlex.join(base_command + ["+case=CASE"]) + "\n")
    print(f"reset skew on {rtl_dir}")

    # Simulations
    runs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for case in cases:
            log_path = work / f"{case}.log"
            runs[case] = (pool.submit(simulate, base_command + [f"+case={case}"], log_path), log_path)

    # Verdicts
    passed = 0
    for case in cases:
        future, log_path = runs[case]
        output, status = future.result()
        ok, text = judge(case, output, status, log_path)
        passed += ok
        print(f"case {case} {'PASS' if ok else 'FAIL'}: {text}")
    print(f"reset skew took {time.monotonic() - started:.0f} s")
    print(f"reset skew: {passed} passed, {len(cases) - passed} failed")
    return 0 if passed == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
