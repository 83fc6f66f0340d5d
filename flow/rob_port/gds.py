import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# READ THE LAYOUT
# The kit's technology file gives the layer map for LEF and DEF. Its LEF paths are relative to the flow's
# own folder, so the LEFs are named here in full.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)

# CELL LAYOUTS
# The DEF reader makes each standard cell from its LEF outline. Those are emptied and the kit's GDS
# fills them, so that every cell is the kit's own layout.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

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
