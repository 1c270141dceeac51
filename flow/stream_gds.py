import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--map", dest="map_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow_empty", default="^$")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The LEF files are given with full paths, because a technology file's LEF paths count from the
# DEF's folder, and a GDS streamed from elsewhere would lose its vias with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.map_file = args.map_file
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = args.lef
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"top cell {args.top} not in {args.def_file}")

# cell abstracts replaced by the cells' layouts; vias made from the DEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

# the top cell's tree alone
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.top)
result_top.copy_tree(top)

# the SRAMs' GDS holds some bit-cell wrappers that are empty by design
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not re.match(args.allow_empty, cell.name)]
orphans = [cell.name for cell in result.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA"))
print(f"cells {result.cells()}, via cells {vias}, empty {len(empty)}, orphans {len(orphans)}")
if empty or orphans:
    sys.exit(f"cells without layout: {empty[:10]}; orphan cells: {orphans[:10]}")
if vias == 0:
    sys.exit("no via cells: the LEF vias were not read")
result.write(args.out)
