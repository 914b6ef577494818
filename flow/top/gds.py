"""GDS of the top: the final DEF streamed with the kit's cells and the lane's own GDS."""

import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
build = os.environ["BUILD"]
lane_gds = os.environ["LANE_GDS"]

# Layer map of the platform's technology; LEF paths are given here, since
# those in the .lyt count from the DEF's folder.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    *[os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")],
    os.path.join(platform, "lef", "fakeram_256x128.lef"),
    os.path.abspath(os.environ["LANE_LEF"]),
]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [
    os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")
]

layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)
# The lane's GDS holds its own copies of the kit's cells, which are
# skipped so that every instance refers to the kit's one. Its top cell
# fills the empty lane cell that the DEF left.
lane_options = db.LoadLayoutOptions()
lane_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
layout.read(lane_gds, lane_options)

top = layout.top_cells()
if len(top) != 1 or top[0].name != "bde":
    sys.exit(f"gds: expected one top cell bde, found {[cell.name for cell in top]}")

# Every cell but the SRAM must come with a layout. The kit has none for
# fakeram_256x128, which stays an empty cell.
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.name != "fakeram_256x128")
if empty:
    sys.exit(f"gds: cells without a layout: {', '.join(empty[:20])}")

layout.write(os.path.join(build, "final.gds"))
print(f"gds: {layout.cells()} cells written to {os.path.join(build, 'final.gds')}")
