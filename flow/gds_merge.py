# ------------------------------------------------------------------------------
# gds_merge.py   Final DEF merged with the cells' and SRAMs' GDS
# ------------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Merge the final DEF with the GDS of its masters.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True, help="layer map of the DEF and LEF shapes")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the masters")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

# The LEF files and the map are given by full path, because paths in a
# technology file count from the DEF's folder, and a DEF read from elsewhere
# would lose its vias with only a warning. Masters take their layout from the
# GDS files alone, never from the LEF abstracts.
config = db.LEFDEFReaderConfiguration()
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = args.gds
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)

top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

# ------------------------------------------------------------------------------
# Masters
# ------------------------------------------------------------------------------

# Every master that the top cell places must have come with shapes from a
# GDS file. Vias are drawn by the reader itself.
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + 1

missing = []
for name in sorted(placed):
    cell = layout.cell(name)
    if name.startswith("VIA_") or name.endswith("_DEF_FILL"):
        continue
    if cell.is_ghost_cell() or cell.bbox().empty():
        missing.append(name)

for other in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.delete_cell_rec(other.cell_index())

layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
print(f"gds_merge: {len(placed)} masters placed, {sum(placed.values())} instances")
print(f"gds_merge: layers {' '.join(f'{layer}/{datatype}' for layer, datatype in layers)}")

if missing:
    for name in missing:
        print(f"gds_merge: no layout for {name} ({placed[name]} instances)")
    sys.exit(f"gds_merge: {len(missing)} masters have no layout")

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------

layout.write(args.out)
print(f"gds_merge: every master found, wrote {args.out}")
