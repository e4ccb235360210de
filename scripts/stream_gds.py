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
macro_names = set()
for path in lef_files:
    with open(path) as lef:
        macro_names.update(line.split()[1] for line in lef if line.startswith("MACRO "))

# Read the routed design
# Cells come in with their LEF views, which are replaced below.
layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()
print(f"stream_gds: top cell {top.name}, {layout.cells()} cells")

# Replace each cell with its layout from the cell GDS files
cell_gds = sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds")))
used = {layout.cell(index).name: index for index in top.each_child_cell() if layout.cell(index).name in macro_names}
replaced = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    for name, index in used.items():
        if name in replaced or not library.has_cell(name):
            continue
        cell = layout.cell(index)
        cell.clear()
        cell.copy_tree(library.cell(name))
        replaced.add(name)
print(f"stream_gds: {len(replaced)} cell layouts from {len(cell_gds)} GDS files")

# Empty the SRAMs, which have no GDS in the kit, so the decks read them as black boxes
for name in sram_masters:
    if name in used:
        layout.cell(used[name]).clear()

# Refuse a cell left with its LEF view
missing = sorted(set(used) - replaced - set(sram_masters))
if missing:
    print(f"stream_gds: FAIL  {len(missing)} cells have no layout: {' '.join(missing[:10])}")
    sys.exit(1)

# Write
layout.write(out_gds)
print(f"stream_gds: wrote {out_gds}")
