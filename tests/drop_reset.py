#!/usr/bin/env python3
"""Writes a copy of kvg_apb_regs.sv whose CTRL.enable register has lost its reset."""

import argparse
import pathlib
import sys

SOURCE = "rtl/kvg_apb_regs.sv"
RESET = """    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write_access && word == WORD_CTRL) begin"""
NO_RESET = """    if (write_access && word == WORD_CTRL) begin"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="path of the patched copy")
    args = parser.parse_args()
    root = pathlib.Path(__file__).resolve().parent.parent
    text = (root / SOURCE).read_text()
    if text.count(RESET) != 1:
        sys.exit(f"drop_reset: the reset of enable is not found exactly once in {SOURCE}")
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    header = f"// Written by tests/drop_reset.py from {SOURCE}, with the reset of enable removed\n"
    output.write_text(header + text.replace(RESET, NO_RESET))
    print(f"{output}: {SOURCE} without the reset of CTRL.enable")


if __name__ == "__main__":
    main()
