# GDS stream of nfu

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="nfu")
parser.add_argument("--vt", nargs="+", default=["L", "SL"])
parser.add_argument("--macros", nargs="+", default=["fakeram7_128x64", "fakeregfile_128x64"])
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in args.vt]
macro_lefs = [os.path.join(platform, "lef", f"{name}.lef") for name in args.macros]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in args.vt]
for path in [tech_lef] + cell_lefs + macro_lefs + cell_gds:
    if not os.path.exists(path):
        sys.exit(f"stream: platform file {path} is missing")

# Take the layer map from the platform's technology, with the LEFs named by
# absolute path, since the technology's own path counts from the DEF's folder
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + cell_lefs + macro_lefs
options.lefdef_config.read_lef_with_def = False

# Read the routed DEF
print(f"stream: reading {args.def_file}")
layout = db.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()

# Empty the cells that the LEFs made, so that the kit's GDS fills them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    print(f"stream: merging {os.path.basename(path)}")
    layout.read(path)

# Copy the top cell and its tree alone
final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(args.top)
top.copy_tree(layout.cell(args.top))

# The memories have no drawn layout in the kit, so only they may stay empty
allowed_empty = re.compile("|".join(re.escape(name) for name in args.macros))
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and cell.name != args.top:
        if allowed_empty.fullmatch(cell.name):
            print(f"stream: {cell.name} has no drawn layout in the kit and stays empty")
        else:
            print(f"stream: error, cell {cell.name} has no layout")
            errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"stream: error, orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors, no GDS written")

# Write no time stamps, so that two builds of one commit give the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
final.write(args.out, save_options)
print(f"stream: wrote {args.out} with {final.cells()} cells")
