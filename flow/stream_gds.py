#!/usr/bin/env python3
# ============================================================================
# stream_gds.py : GDS of a routed DEF with the cells' layouts
# ============================================================================
import argparse
import os
import re
import sys

import klayout.db as db

# ---- arguments -------------------------------------------------------------
parser = argparse.ArgumentParser(description="GDS of a routed DEF with the cells' drawn layouts")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", default="^$", help="cells that may have no drawn layout")
arguments = parser.parse_args()
lef_files = [os.path.abspath(path) for path in arguments.lef]
empty_cells = re.compile(arguments.empty)
platform_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# ---- technology ------------------------------------------------------------
# The technology's LEF paths count from the DEF's folder, so they are replaced
# by absolute ones.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
options.lefdef_config = config

macros = set()
for path in lef_files:
    with open(path) as stream:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), re.MULTILINE))

# ---- layout ----------------------------------------------------------------
layout = db.Layout()
layout.read(arguments.def_file, options)

library = db.Layout()
for path in arguments.gds:
    library.read(path)

# A cell keeps no LEF shapes: it takes its drawn layout, or stays empty.
missing = []
for cell in list(layout.each_cell()):
    if cell.name not in macros:
        continue
    source = library.cell(cell.name)
    cell.clear()
    if source is not None:
        cell.copy_tree(source)
    elif not empty_cells.search(cell.name):
        missing.append(cell.name)

if missing:
    sys.exit("no layout for " + ", ".join(sorted(set(missing))[:10]))

layout.write(arguments.gds_file)
print(f"wrote {arguments.gds_file}: {layout.cells()} cells")
