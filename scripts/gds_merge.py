#!/usr/bin/env python3
import glob
import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]

# LAYOUT FROM DEF
technology = db.Technology.create_technology("asap7_merge")
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", name)
    for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                 "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_2048x39.lef", "fakeram7_256x32.lef")
]
layout = db.Layout()
layout.read(def_file, options)

# CELL VIEWS
# The drawn cells replace the abstracts. The SRAMs have no drawn view and keep theirs.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if "SRAM" not in path:
        layout.read(path, merge)

# Library cells that the design does not use go again.
design = layout.cell("privet_ulc")
if design is None:
    sys.exit("no cell privet_ulc in " + def_file)
for cell in layout.top_cells():
    if cell.cell_index() != design.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
layout.write(gds_file)
print(f"wrote {gds_file}, {layout.cells()} cells under {design.name}")
