# ----------------------------------------------------------------------------
# stream.py : final DEF to GDS with KLayout
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology's LEF paths count from the DEF's folder, and a DEF read from
# elsewhere loses its vias with only a warning. Every LEF is named here by its
# own path instead.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream.py: no cell {args.top} in {args.def_file}")

# Cells come from their own GDS, so their LEF views are cleared. The vias
# that the DEF reader creates keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for file in args.gds:
    layout.read(file)

# Only the top's own tree goes into the stream
final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(args.top)
final_top.copy_tree(top)

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in final.each_cell():
    if cell.cell_index() == final_top.cell_index() or not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        print(f"stream.py: {cell.name} has no GDS and stays an empty cell")
    else:
        print(f"stream.py: {cell.name} has no GDS")
        errors += 1
for cell in final.each_cell():
    if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        print(f"stream.py: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream.py: {errors} faults, no GDS written")

final.write(args.out)
print(f"stream.py: {args.out} holds {final.cells()} cells")
