#!/usr/bin/env python3
"""Run-time copies of the kit's RVT cell models under the threshold names that a netlist uses."""

import argparse
import os
import pathlib
import re
import sys

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)\b")


def model_folder():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    return pathlib.Path(platform) / "verilog" / "stdcell"


def flavours_of(netlists):
    found = set()
    for netlist in netlists:
        text = pathlib.Path(netlist).read_text()
        found.update(FLAVOUR.findall(text))
    return sorted(found)


def make_copies(flavours, out_dir):
    """Writes one copy of every model file for each flavour and returns their paths."""
    source = model_folder()
    out_dir = pathlib.Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    written = []
    for flavour in flavours:
        for name in MODEL_FILES:
            path = source / name
            if not path.is_file():
                raise FileNotFoundError(f"kit cell model {path} is missing")
            if flavour == "R":
                written.append(path)
                continue
            target = out_dir / f"{path.stem}_{flavour}.v"
            text = path.read_text().replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            if not target.exists() or target.read_text() != text:
                target.write_text(text)
            written.append(target)
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--flavour", action="append", default=[], help="R, L or SL")
    parser.add_argument("netlists", nargs="*", help="netlists whose flavours are copied")
    args = parser.parse_args()
    flavours = sorted(set(args.flavour) | set(flavours_of(args.netlists)))
    if not flavours:
        sys.exit("kit_cells: no threshold flavour given or found")
    for path in make_copies(flavours, args.out):
        print(path)


if __name__ == "__main__":
    main()
