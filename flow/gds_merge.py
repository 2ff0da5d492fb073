import argparse
import os

import klayout.db as db

PLATFORM = os.environ["PLATFORM_DIR"]

parser = argparse.ArgumentParser()
parser.add_argument("definition", help="routed DEF")
parser.add_argument("output", help="GDS to write")
parser.add_argument("--flavors", nargs="+", required=True, help="the kit's cell libraries, such as R L SL")
parser.add_argument("--lef", nargs="+", action="extend", default=[], help="macro LEF files, after the kit's")
parser.add_argument("--partition", nargs="+", action="extend", default=[], help="GDS of hardened partitions")
parser.add_argument("--no-layout", nargs="+", action="extend", default=[], help="macros that may stay empty")
arguments = parser.parse_args()

# READER SETTINGS
# The platform's technology file gives the layer map. LEF paths are given whole, so the DEF may lie in any
# folder. Cells, macros and partitions come in as empty cells, to be filled below.
technology = db.Technology()
technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.lef_files = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")] \
    + [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in arguments.flavors] \
    + arguments.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 2
options.lefdef_config = config

# DESIGN
layout = db.Layout()
layout.dbu = technology.dbu
layout.read(arguments.definition, options)
top = layout.top_cell()
print(f"read {arguments.definition}: top cell {top.name}, dbu {layout.dbu}")

# CELLS
# The kit's cell layouts fill the empty cells of the same name.
libraries = [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in arguments.flavors]
for library in sorted(libraries):
    layout.read(library)
    print(f"read {library}")

# PARTITIONS
# Each partition's GDS fills its cell. The kit's cells inside it are already here, so its own copies of them
# are skipped. Via cells of this level's grid can share a name with different ones in the partition's GDS,
# so this level's copy is renamed and the partition stays drawn as in its own GDS.
for partition_gds in arguments.partition:
    partition = db.Layout()
    partition.read(partition_gds)
    partition_name = partition.top_cell().name
    for partition_cell in partition.each_cell():
        own = layout.cell(partition_cell.name)
        if own is None or own.is_empty() or own.is_ghost_cell() or partition_cell.name == partition_name:
            continue
        if partition_cell.name.startswith("VIA") or partition_cell.name.startswith("via"):
            own.name = f"{partition_cell.name}_{top.name}"
            print(f"renamed the {top.name} copy of {partition_cell.name}")
    partition_options = db.LoadLayoutOptions()
    partition_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(partition_gds, partition_options)
    print(f"read {partition_gds}")
    box = layout.cell(partition_name).bbox()
    print(f"{partition_name}: {box.width() * layout.dbu:.3f} x {box.height() * layout.dbu:.3f} um")

# The libraries' unused cells are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Every cell below the top must now have a layout, but for the macros named, whose layout is kept elsewhere
# (the kit has none for its SRAMs).
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if cell.name in arguments.no_layout:
            print(f"no layout, allowed: {cell.name}")
        else:
            missing.append(cell.name)
if missing:
    raise SystemExit(f"cells without a layout: {' '.join(sorted(missing))}")

# No time stamps, so that the same layout always gives the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(arguments.output, save_options)
print(f"wrote {arguments.output}: {len(list(top.each_child_cell()))} kinds of cell")
