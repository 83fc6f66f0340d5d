import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--block", required=True, help="hardened block as NAME=GDS")
parser.add_argument("--abstract", nargs="*", default=[], help="macros that keep their LEF view")
parser.add_argument("--out", required=True)
args = parser.parse_args()
block_name, block_gds = args.block.split("=", 1)

# READ THE LAYOUT
# Every macro is made from its LEF, FOREIGN or not, so that the SRAMs, which have no layout in the kit,
# keep their pins and obstructions. The reader looks for relative LEF paths beside the DEF.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)

# HARDENED BLOCK
# The block's own cells other than the kit's are renamed before the merge, so that its vias cannot meet
# a cell of the top with the same name. Its kit cells fill the top's copies of them.
kit = db.Layout()
for gds in args.gds:
    kit.read(gds)
kit_names = {cell.name for cell in kit.each_cell()}

block = db.Layout()
block.read(block_gds)
for cell in block.each_cell():
    if cell.name != block_name and cell.name not in kit_names:
        cell.name = f"{block_name}_{cell.name}"

keep = {args.top, *args.abstract}
for cell in layout.each_cell():
    if cell.name not in keep and not cell.name.startswith("VIA_"):
        cell.clear()

renamed = os.path.splitext(args.out)[0] + f".{block_name}.gds"
block.write(renamed)
layout.read(renamed)
os.remove(renamed)

# CELL LAYOUTS
# Kit cells that only the top uses are still empty, and are filled from the kit's GDS.
for cell in layout.each_cell():
    if cell.is_empty() and cell.name in kit_names:
        cell.copy_tree(kit.cell(cell.name))

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

# CHECKS
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed in {args.top}")
        errors += 1
if errors:
    sys.exit(1)

merged.write(args.out)
print(f"wrote {args.out}: {sum(1 for _ in merged.each_cell())} cells")
