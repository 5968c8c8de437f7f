# ============================================================================
# gds.py
# Routed DEF merged with the cell and macro layouts
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

# The technology's LEF and map paths count from the DEF's folder, so they
# are given here in full. A DEF streamed without them loses its vias with a warning only
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lefs
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), options.lefdef_config.map_file)
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Each cell that the DEF placed is an abstract from its LEF until its drawn
# layout replaces it. A cell read again from a later file, such as a kit
# cell inside the partition's layout, overwrites the same cell, so that no
# copy under another name appears
placed = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")]
for cell in placed:
    cell.clear()

cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in args.cells:
    layout.read(path, cell_options)

missing = [cell.name for cell in placed if cell.is_empty()]
if missing:
    print(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
    sys.exit(1)

# Only the design's own tree is written, without the unused library cells
save_options = db.SaveLayoutOptions()
save_options.select_cell(top.cell_index())
layout.write(args.output, save_options)
print(f"gds: {len(placed)} cell layouts merged into {args.output}")
