# GDS of a routed layout: the DEF's wires and vias on the platform's layer map,
# with each standard cell an instance of its layout from the kit's GDS.
# klayout -zz -r flow/gds.py -rd layout_def=FINAL.def -rd gds_out=FINAL.gds -rd platform=DIR
#
# The SRAM macros have no layout in the kit, so they stay empty cells under
# their own names (black boxes to the decks).

import os
import sys

import klayout.db as db

platform = platform  # noqa: F821 (set by -rd)
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# LEF paths in the technology file are relative to the flow's folder
lefdef.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram_256x128.lef",
)]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [
    os.path.join(gds_dir, "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(gds_dir, "asap7sc7p5t_28_SL_220121a.gds"),
]

layout = db.Layout()
layout.read(layout_def, options)  # noqa: F821 (set by -rd)

tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds: {len(tops)} top cells after reading the DEF")

# Every placed cell must have found its layout, the macros aside
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == tops[0].cell_index() or not cell.is_empty():
        continue
    if not cell.name.startswith("fakeram_"):
        empty.append(cell.name)
if empty:
    sys.exit("gds: no layout for " + ", ".join(sorted(empty)[:20]))

layout.write(gds_out)  # noqa: F821 (set by -rd)
print(f"gds: {tops[0].name}, {layout.cells()} cells, written to {gds_out}")  # noqa: F821
