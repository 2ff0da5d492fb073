import glob
import os
import re
import sys

import klayout.db as db

PLATFORM = os.environ["PLATFORM_DIR"]
ALLOWED_EMPTY = re.compile(r"fakeram.*")

definition, output = sys.argv[1:3]

# READER SETTINGS
# The platform's technology file gives the layer map. LEF paths are given whole, so the DEF may lie in any
# folder. Cells come in as empty instances, to be filled from the kit's GDS below.
technology = db.Technology()
technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.lef_files = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"),
                    os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
                    os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
                    os.path.join(PLATFORM, "lef", "fakeram7_64x256.lef"),
                    os.path.join(PLATFORM, "lef", "fakeram_256x128.lef")]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
options.lefdef_config = config

# DESIGN
layout = db.Layout()
layout.dbu = technology.dbu
layout.read(definition, options)
top = layout.top_cell()
print(f"read {definition}: top cell {top.name}, dbu {layout.dbu}")

# CELLS
# The kit's cell layouts fill the empty cells of the same name; the library's unused cells are dropped.
for library in sorted(glob.glob(os.path.join(PLATFORM, "gds", "asap7sc7p5t_28_[RL]_220121a.gds"))):
    layout.read(library)
    print(f"read {library}")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Every cell below the top must now have a layout, the SRAMs excepted, which have none in the kit.
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if ALLOWED_EMPTY.fullmatch(cell.name):
            print(f"no layout, allowed: {cell.name}")
        else:
            missing.append(cell.name)
if missing:
    sys.exit(f"cells without a layout: {' '.join(sorted(missing))}")

# No time stamps, so that the same layout always gives the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(output, save_options)
print(f"wrote {output}: {len(list(top.each_child_cell()))} kinds of cell")
