# Stream-out of kvg: the final DEF with the kit's cell layouts merged in

import os
import re

import pya

build_dir = os.environ["BUILD_DIR"]
platform_dir = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
top_name = "kvg"

# The SRAM views have no layout. They stay empty cells, which sign-off reads as
# black boxes with the pins of their LEF.
black_boxes = re.compile(r"^fake(ram|regfile)_")

lef_files = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_64x64.lef",
]
gds_files = [
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds",
]

# Layer map and reader settings
# The platform's technology file gives the GDS layers of every LEF layer, with
# pins on datatype 251. Its LEF paths are relative, so they are replaced by
# absolute ones, or the vias would be lost without an error.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform_dir, "lef", name) for name in lef_files]
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def = False

# Placement blockages and regions are layout aids with no mask layer.
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = pya.Layout()
layout.read(os.path.join(build_dir, "final.def"), options)
top = layout.cell(top_name)
if top is None:
    raise RuntimeError(f"gds: the DEF holds no cell {top_name}")

# Cell layouts
for name in gds_files:
    layout.read(os.path.join(platform_dir, "gds", name))

used = set(top.called_cells())
missing = []
for index in used:
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if black_boxes.match(cell.name):
            continue
        missing.append(cell.name)
# KLayout ends with status 0 on sys.exit with a message, so failures raise.
if missing:
    raise RuntimeError(f"gds: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")

# Library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

out = os.path.join(build_dir, "final.gds")
layout.write(out)
print(f"gds: wrote {out} with {len(used)} cells under {top_name}")
