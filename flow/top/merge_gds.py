#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : top-level GDS with the partitions' layouts
# ============================================================================
import argparse
import sys

import klayout.db as db

# ---- arguments -------------------------------------------------------------
parser = argparse.ArgumentParser(description="Top-level GDS with the partitions' own GDS merged in")
parser.add_argument("top_gds")
parser.add_argument("out_gds")
parser.add_argument("--top", required=True, help="name of the top cell")
parser.add_argument("--partition", nargs=2, action="append", required=True, metavar=("CELL", "GDS"))
parser.add_argument("--kit-gds", nargs="+", required=True, help="standard cell layouts")
arguments = parser.parse_args()

# ---- standard cells --------------------------------------------------------
kit_cells = set()
for path in arguments.kit_gds:
    library = db.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())

layout = db.Layout()
layout.read(arguments.top_gds)


def signature(source, cell):
    """A cell's own shapes by layer, its instances and its box."""
    shapes = {}
    for index in source.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = source.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    return (shapes, cell.child_instances(), str(cell.bbox()))


def tree_signature(source, cell):
    """Signatures of a cell and of every cell below it, by name."""
    cells = [cell] + [source.cell(index) for index in cell.called_cells()]
    return {item.name: signature(source, item) for item in cells}


# ---- partitions ------------------------------------------------------------
# Each partition's cells keep their names, so that the partition stands in
# the top exactly as in its own GDS. The top's own generated cells (vias)
# that share a name with a partition's cell are renamed instead. A cell of
# the same name in two partitions must be drawn alike, and the kit's cells
# are taken once.
parts = []
for name, path in arguments.partition:
    placeholder = layout.cell(name)
    if placeholder is None:
        sys.exit(f"{arguments.top_gds} has no cell {name}")
    if not placeholder.is_empty() or placeholder.child_cells():
        sys.exit(f"{name} in {arguments.top_gds} is not an empty placeholder")
    part = db.Layout()
    part.read(path)
    if part.cell(name) is None:
        sys.exit(f"{path} has no cell {name}")
    parts.append((name, path, part))

top_cells = {cell.name for cell in layout.each_cell()}
seen = {}
for name, path, part in parts:
    for cell in part.each_cell():
        if cell.name in kit_cells or cell.name == name:
            continue
        if cell.name in seen:
            other_part, other_cell = seen[cell.name]
            if signature(part, cell) != signature(other_part, other_cell):
                sys.exit(f"cell {cell.name} differs between partitions")
            continue
        seen[cell.name] = (part, cell)
        if cell.name in top_cells:
            layout.cell(cell.name).name = f"{arguments.top}_{cell.name}"

for name, path, part in parts:
    layout.cell(name).name = f"{name}_placeholder"

options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for name, path, part in parts:
    layout.read(path, options)
    placeholder = layout.cell(f"{name}_placeholder")
    target = layout.cell(name)
    for parent_index in list(placeholder.each_parent_cell()):
        for instance in list(layout.cell(parent_index).each_inst()):
            if instance.cell_index == placeholder.cell_index():
                instance.cell_index = target.cell_index()
    layout.delete_cell(placeholder.cell_index())
    print(f"merged {name} from {path}: {len(target.called_cells())} cells below it")

# ---- checks ----------------------------------------------------------------
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    sys.exit(f"top cells after the merge: {', '.join(tops)}")
for name, path, part in parts:
    if tree_signature(layout, layout.cell(name)) != tree_signature(part, part.cell(name)):
        sys.exit(f"{name} in the merged layout is not drawn as in {path}")
    print(f"{name} matches {path}")

layout.write(arguments.out_gds)
print(f"wrote {arguments.out_gds}: {layout.cells()} cells")
