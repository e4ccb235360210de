# Elblag-VTX GDS stream
# Run as: klayout -zz -r scripts/stream_gds.py -rd def=DEF -rd gds=OUT -rd platform=DIR

import glob
import os
import sys

import pya

design_def = globals()["def"]
out_gds = globals()["gds"]
platform_dir = globals()["platform"]
sram_masters = ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256"]

# Load the platform's layer map and LEF views
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_dir = os.path.join(platform_dir, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(lef_dir, f"{name}.lef") for name in sram_masters]
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

# Take every cell's layout from the cell GDS files
# The SRAMs have no GDS in the kit and stay empty cells, which the decks read as black boxes.
cell_gds = sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds")))
macro_layouts = []
for path in cell_gds:
    layout = pya.Layout()
    layout.read(path)
    macro_layouts.append(layout)
lefdef.macro_layouts = macro_layouts
lefdef.macro_resolution_mode = 1
print(f"stream_gds: {len(lef_files)} LEF files, {len(cell_gds)} cell GDS files")

# Read the routed design
layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()
print(f"stream_gds: top cell {top.name}, {layout.cells()} cells")

# Refuse a cell that came out empty, other than the SRAMs
empty = []
for cell_index in top.each_child_cell():
    cell = layout.cell(cell_index)
    if cell.bbox().empty() and cell.name not in sram_masters:
        empty.append(cell.name)
if empty:
    print(f"stream_gds: FAIL  {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")
    sys.exit(1)

# Write
layout.write(out_gds)
print(f"stream_gds: wrote {out_gds}")
