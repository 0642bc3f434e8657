#!/usr/bin/env python3
"""Writes a copy of a stitched netlist in which one chain skips one flop, for the scan check."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from scan_netlist import Netlist, read_chains  # noqa: E402


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", default="build/kvg/scan_chains.txt")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=100, help="the flop that is skipped")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    flops = read_chains(args.chains)[args.chain]
    if not 0 <= args.position < len(flops) - 1:
        sys.exit(f"break_scan_chain: chain {args.chain} has no flop after position {args.position}")
    skipped = flops[args.position]
    following = flops[args.position + 1]

    # The next flop takes the skipped flop's own scan input, so the chain is one flop short.
    source = netlist.pins[skipped]["SI"]
    text = pathlib.Path(args.netlist).read_text()
    header = re.compile(r"\b" + re.escape(netlist.cells[following]) + r"\s+"
                        + re.escape(verilog_name(following)).replace(r"\ ", r"\s*") + r"\s*\(")
    found = header.search(text)
    if not found:
        sys.exit(f"break_scan_chain: instance {following} not found in the text")
    end = text.index(";", found.end())
    statement = text[found.start():end]
    edited, count = re.subn(r"\.SI\([^)]*\)", lambda _match: f".SI({netlist.spelling[source]})", statement)
    if count != 1:
        sys.exit(f"break_scan_chain: {following} has {count} SI connections")
    pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    header = (f"// Written by tests/break_scan_chain.py from {args.netlist}, with {skipped}"
              f" cut out of chain {args.chain}\n")
    pathlib.Path(args.output).write_text(header + text[:found.start()] + edited + text[end:])
    print(f"chain {args.chain}: {following} now shifts from {source}, skipping {skipped}")


if __name__ == "__main__":
    main()
