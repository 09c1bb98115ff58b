# GDS merge of the final layout
# Run as: klayout -zz -r scripts/gds_merge.py -rd platform=DIR -rd def=FILE -rd out=FILE
import glob
import os
import sys

import pya

platform_dir = globals()["platform"]
def_file = globals()["def"]
out_file = globals()["out"]
top_name = "jaleo_me"
black_boxes = ("fakeram_256x128", "fakeram7_64x256")

# Load the kit's layer map and reader settings
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# Name every LEF by its full path
# The technology file gives them relative to the DEF's folder, and a DEF read
# from elsewhere would lose its vias with only a warning.
lef_dir = os.path.join(platform_dir, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lef_files += [os.path.join(lef_dir, f"{name}.lef") for name in black_boxes]
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False

# Leave each cell empty for its own layout
config.macro_resolution_mode = 2

# Read the DEF
print(f"gds_merge: reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds_merge: the DEF has no cell {top_name}")

# Merge the cell layouts
gds_files = sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds")))
if len(gds_files) < 3:
    sys.exit(f"gds_merge: found only {gds_files}")
for gds_file in gds_files:
    print(f"gds_merge: merging {os.path.basename(gds_file)}")
    gds_options = pya.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
    layout.read(gds_file, gds_options)

# Check that every placed cell has a layout
# The SRAMs have none in the kit and stay empty, as black boxes.
empty = []
for cell_index in top.called_cells():
    cell = layout.cell(cell_index)
    if cell.is_empty() and cell.name not in black_boxes:
        empty.append(cell.name)
if empty:
    sys.exit(f"gds_merge: {len(empty)} cells have no layout, such as {sorted(empty)[:10]}")

# Drop cells that nothing places
for cell_index in list(layout.each_top_cell()):
    if cell_index != top.cell_index():
        layout.delete_cell_rec(cell_index)

# Write the GDS
print(f"gds_merge: writing {out_file}")
layout.write(out_file)
print(f"gds_merge: {len(list(top.called_cells()))} cells under {top_name}")
