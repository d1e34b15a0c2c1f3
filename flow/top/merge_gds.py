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
# Both levels were streamed with the kit's cells, so a standard cell that the
# top already holds is taken from the top, not copied twice.
kit_cells = set()
for path in arguments.kit_gds:
    library = db.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())

layout = db.Layout()
layout.read(arguments.top_gds)

# ---- partitions ------------------------------------------------------------
for name, path in arguments.partition:
    target = layout.cell(name)
    if target is None:
        sys.exit(f"{arguments.top_gds} has no cell {name}")
    if not target.is_empty() or target.child_cells():
        sys.exit(f"{name} in {arguments.top_gds} is not an empty placeholder")

    part = db.Layout()
    part.read(path)
    source = part.cell(name)
    if source is None:
        sys.exit(f"{path} has no cell {name}")

    # A standard cell already in the top is emptied here, so that mapping it
    # by name adds no second copy of its shapes. Any other cell whose name the
    # top already uses, such as a generated via, gets the partition's prefix.
    for index in source.called_cells():
        cell = part.cell(index)
        if layout.cell(cell.name) is None:
            continue
        if cell.name in kit_cells:
            cell.clear()
        else:
            cell.name = f"{name}_{cell.name}"

    layers = db.LayerMapping()
    layers.create_full(layout, part)
    cells = db.CellMapping()
    cells.from_names_full(target, source)
    target.copy_tree_shapes(source, cells, layers)
    print(f"merged {name} from {path}: {len(source.called_cells())} cells below it")

# ---- checks ----------------------------------------------------------------
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    sys.exit(f"top cells after the merge: {', '.join(tops)}")
for name, path in arguments.partition:
    if layout.cell(name).is_empty() and not layout.cell(name).child_cells():
        sys.exit(f"{name} is still empty after the merge")

layout.write(arguments.out_gds)
print(f"wrote {arguments.out_gds}: {layout.cells()} cells")
