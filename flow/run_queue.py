#!/usr/bin/env python3
"""Runs make jobs from a queue, a few at a time, starting each only when memory allows.

Usage: run_queue.py --most N --stagger S --free-gb G [--free-gb-last L] --log-dir DIR JOB...

Each JOB is one or more make goals in one argument ("kvg-signoff-run kvg-checks"), run in order by
one make whose output goes to DIR/queue_FIRSTGOAL.log. A job starts when fewer than N run, at least
S seconds have passed since the last start and the machine has at least G GB available, or L GB for
the job that would make N run. A failed job does not stop the others. The exit status is 1 if any
job failed.
"""

import argparse
import os
import shlex
import subprocess
import sys
import time

POLL_SECONDS = 10


def available_gb():
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) / 1024 / 1024
    sys.exit("run_queue.py: no MemAvailable line in /proc/meminfo")


def stamp():
    return time.strftime("%H:%M:%S")


parser = argparse.ArgumentParser()
parser.add_argument("--most", type=int, required=True)
parser.add_argument("--stagger", type=float, required=True)
parser.add_argument("--free-gb", type=float, required=True)
parser.add_argument("--free-gb-last", type=float)
parser.add_argument("--log-dir", required=True)
parser.add_argument("--make", default=os.environ.get("MAKE", "make"))
parser.add_argument("jobs", nargs="+")
args = parser.parse_args()

os.makedirs(args.log_dir, exist_ok=True)
memory_log = open(os.path.join(args.log_dir, "queue_memory.tsv"), "w")
memory_log.write("time\tavailable_gb\trunning\n")

waiting = list(args.jobs)
running = {}
results = []
last_start = None
lowest = (available_gb(), stamp())
begin = time.time()

while waiting or running:
    for job, (process, log, started) in list(running.items()):
        status = process.poll()
        if status is None:
            continue
        log.close()
        minutes = (time.time() - started) / 60
        print(f"{stamp()} ended {job!r}: exit {status} after {minutes:.0f} min", flush=True)
        results.append((job, status, minutes))
        del running[job]

    free = available_gb()
    if free < lowest[0]:
        lowest = (free, stamp())
    memory_log.write(f"{stamp()}\t{free:.1f}\t{' | '.join(running)}\n")
    memory_log.flush()

    spaced = last_start is None or time.time() - last_start >= args.stagger
    needed = args.free_gb
    if args.free_gb_last is not None and len(running) == args.most - 1:
        needed = args.free_gb_last
    if waiting and len(running) < args.most and spaced and free >= needed:
        job = waiting.pop(0)
        goals = shlex.split(job)
        log = open(os.path.join(args.log_dir, f"queue_{goals[0]}.log"), "w")
        process = subprocess.Popen([args.make, *goals], stdout=log, stderr=subprocess.STDOUT)
        last_start = time.time()
        running[job] = (process, log, last_start)
        print(f"{stamp()} started {job!r} with {free:.1f} GB available, {len(running)} running", flush=True)
        continue

    time.sleep(POLL_SECONDS)

failed = [job for job, status, minutes in results if status != 0]
print(f"lowest available memory {lowest[0]:.1f} GB at {lowest[1]}; "
      f"{len(results) - len(failed)} of {len(results)} jobs passed in {(time.time() - begin) / 60:.0f} min")
for job in failed:
    print(f"FAIL {job!r}")
sys.exit(1 if failed else 0)
