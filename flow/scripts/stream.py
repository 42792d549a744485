# ----------------------------------------------------------------------------
# stream.py : final DEF to GDS with KLayout
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--block-gds", nargs="*", default=[])
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology's LEF paths count from the DEF's folder, and a DEF read from
# elsewhere loses its vias with only a warning. Every LEF is named here by its
# own absolute path instead.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(file) for file in args.lef]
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

# A hardened block brings the same library cells and its own vias. Its
# library cells are taken as those already read, and its other cells are
# copied under new names where the top has one of the same name, because a
# via of the block and one of the top can share a name but not a shape.
library_cells = set()
for file in args.gds if args.block_gds else []:
    library = db.Layout()
    library.read(file)
    library_cells.update(cell.name for cell in library.each_cell())

for file in args.block_gds:
    block = db.Layout()
    block.read(file)
    if block.dbu != layout.dbu:
        sys.exit(f"stream.py: {file} has a database unit of {block.dbu}, the top {layout.dbu}")
    block_tops = list(block.each_top_cell())
    if len(block_tops) != 1:
        sys.exit(f"stream.py: {file} holds {len(block_tops)} top cells")
    block_top = block.cell(block_tops[0])
    target = layout.cell(block_top.name)
    if target is None:
        sys.exit(f"stream.py: {block_top.name} from {file} is not placed in {args.top}")

    cell_map = {block_top.cell_index(): target.cell_index()}
    copied = [block_top.cell_index()]
    for index in block_top.called_cells():
        name = block.cell(index).name
        if name in library_cells:
            cell_map[index] = layout.cell(name).cell_index()
            continue
        if layout.cell(name) is not None:
            name = f"{block_top.name}_{name}"
        cell_map[index] = layout.create_cell(name).cell_index()
        copied.append(index)

    layers = {index: layout.layer(block.get_info(index)) for index in block.layer_indexes()}
    for index in copied:
        source = block.cell(index)
        destination = layout.cell(cell_map[index])
        for layer, layout_layer in layers.items():
            destination.shapes(layout_layer).insert(source.shapes(layer))
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = cell_map[array.cell_index]
            destination.insert(array)
    print(f"stream.py: {block_top.name} merged from {file}, {len(copied) - 1} cells of its own")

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
