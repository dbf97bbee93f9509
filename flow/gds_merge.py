import os
import sys

import klayout.db as db


# INPUTS
# Given as -rd NAME=VALUE on the command line, or as environment variables of the same name.
def setting(name, default=None):
    value = globals().get(name) or os.environ.get(name.upper()) or default
    if value is None:
        sys.exit(f"gds_merge: {name} is not given")
    return value


platform_dir = os.path.abspath(setting("platform_dir", os.environ.get("PLATFORM_DIR")))
sram_dir = os.path.join(setting("pdk_root", os.environ.get("PDK_ROOT")), "ihp-sg13g2/libs.ref/sg13g2_sram")
def_file = os.path.abspath(setting("def_file"))
gds_file = setting("gds_file")
sram_names = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
# The reader takes relative LEF paths from the DEF's folder, so every path is made absolute.
extra_lefs = [os.path.abspath(path) for path in setting("extra_lefs", "").split()]
extra_gds = [os.path.abspath(path) for path in setting("extra_gds", "").split()]

lef_files = [os.path.join(platform_dir, "lef/sg13g2_tech.lef"), os.path.join(platform_dir, "lef/sg13g2_stdcell.lef")]
lef_files += [os.path.join(sram_dir, "lef", name + ".lef") for name in sram_names]
lef_files += extra_lefs
cell_gds = [os.path.join(platform_dir, "gds/sg13g2_stdcell.gds")]
cell_gds += [os.path.join(sram_dir, "gds", name + ".gds") for name in sram_names]
cell_gds += extra_gds

# LAYOUT FROM DEF
# Every macro has a FOREIGN cell, so the reader leaves empty cells of those names to be filled from
# the cells' GDS below.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform_dir, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
wanted = {layout.cell(index).name for index in top.each_child_cell()}

# CELL LAYOUTS
# A cell that comes again in a later file (a standard cell inside a partition's GDS) is the same
# layout, so the later copy simply overwrites it.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds:
    layout.read(path, merge)

# CHECKS
# A cell without shapes and without children has no layout of its own.
empty = []
for name in sorted(wanted):
    cell = layout.cell(name)
    if cell is None or (cell.is_empty() and cell.child_cells() == 0):
        empty.append(name)
if empty:
    sys.exit(f"gds_merge: no layout for {len(empty)} cells: {' '.join(empty[:10])}")

# UNUSED CELLS
# The libraries' other cells become top cells of their own, and are taken out with their children.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(gds_file)
print(f"gds_merge: wrote {gds_file} with top cell {top.name}, {len(wanted)} cell masters")
