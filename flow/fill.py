# ------------------------------------------------------------------------------
# fill.py   Activ and metal fill of the merged layout
# ------------------------------------------------------------------------------

import argparse
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser(description="Add Activ and metal fill to the merged block layout.")
parser.add_argument("--gds", required=True, help="merged layout without fill")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tile", type=float, default=250.0, help="tile edge in um")
parser.add_argument("--dense", nargs="*", default=[], metavar="LAYER",
                    help="metal layers filled at the kit's least fill spacing")
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Fill rules
# ------------------------------------------------------------------------------

FILL_DATATYPE = 22
GRID          = 0.005

# Each layer is filled with rectangles, the largest first, and the smaller
# ones go into what the larger left. Space is kept to every other shape of the
# layer, between fill shapes and inside the die edge. Metal1 to Metal4 keep out
# of the SRAMs, whose own wiring fills those layers. Activ keeps out of every
# cell and SRAM, by 1.5 um, the largest of the kit's Activ:filler spacings. The
# Metal1 rectangle is 2.4 um high, so that it fits between the 0.44 um rails of
# the 3.78 um rows with 0.45 um to spare on either side.
#
#   layer       gds  width x height (um)                  to shapes  to fill  edge  keep out
RULES = [
    ("Activ",     1,  [(4.8, 4.8), (2.4, 2.4), (1.2, 1.2)], 1.5,       0.6,     1.5,  "cells"),
    ("Metal1",    8,  [(4.8, 2.4), (2.4, 2.4), (1.2, 1.2)], 0.45,      0.6,     1.0,  "macros"),
    ("Metal2",   10,  [(4.8, 4.8), (2.4, 2.4), (1.2, 1.2)], 0.6,       0.6,     1.0,  "macros"),
    ("Metal3",   30,  [(4.8, 4.8), (2.4, 2.4), (1.2, 1.2)], 0.6,       0.6,     1.0,  "macros"),
    ("Metal4",   50,  [(4.8, 4.8), (2.4, 2.4), (1.2, 1.2)], 0.6,       0.6,     1.0,  "macros"),
    ("Metal5",   67,  [(4.8, 4.8), (2.4, 2.4), (1.2, 1.2)], 0.6,       0.6,     1.0,  None),
    ("TopMetal1", 126, [(8.0, 8.0), (5.0, 5.0)],             3.2,       3.2,     3.2,  None),
]

# A smaller block leaves less room between its wires, and the fill at 0.6 um
# then misses the global density minimum on Metal2 and Metal3. Layers named by
# --dense keep 0.42 um to shapes and fill, the kit's least fill spacings.
DENSE_SPACE = 0.42
DENSE_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
unknown = set(args.dense) - DENSE_LAYERS
if unknown:
    sys.exit(f"fill: --dense takes {' '.join(sorted(DENSE_LAYERS))}, not {' '.join(sorted(unknown))}")
RULES = [(name, number, shapes, DENSE_SPACE, DENSE_SPACE, edge, keep_out) if name in args.dense
         else (name, number, shapes, space_shapes, space_fill, edge, keep_out)
         for name, number, shapes, space_shapes, space_fill, edge, keep_out in RULES]

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"fill: no cell {args.top} in {args.gds}")

dbu = layout.dbu
die = top.bbox()
fill_name = f"{args.top}_FILL"
if layout.cell(fill_name) is not None:
    sys.exit(f"fill: {args.gds} already holds {fill_name}")


def um(value):
    return int(round(value / dbu))


# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Outlines are taken as the bounding boxes of the placed cells and SRAMs,
# which hold the wells that reach past each cell's row outline. Vias and fill
# from the database are no cells.
cells = db.Region()
macros = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name.endswith("_FILL"):
        continue
    box = instance.bbox()
    cells.insert(box)
    if not name.startswith("sg13g2_"):
        macros.insert(box)
cells.merge()
macros.merge()
print(f"fill: {cells.count()} cell outline groups, {macros.count()} SRAMs")

layers_by_number = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    layers_by_number.setdefault(info.layer, []).append(index)

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler = layout.create_cell(fill_name)
tile = um(args.tile)
grid = um(GRID)
on_grid = layout.create_cell(f"{fill_name}_GRID")
seconds = {}
area_of_master = {}

for name, number, shapes_wanted, space_shapes, space_fill, edge, keep_out in RULES:
    start = time.time()
    target = layout.layer(number, FILL_DATATYPE)
    shapes = layers_by_number.get(number, [])

    # One fill cell a size, each holding its rectangle at the origin.
    masters = []
    for width, height in shapes_wanted:
        master = layout.create_cell(f"{fill_name}_{name}_{width:g}x{height:g}")
        box = db.Box(0, 0, um(width), um(height))
        master.shapes(target).insert(box)
        masters.append((master, box))

    # Each rectangle is placed with a footprint of half the fill space around
    # it. Footprints never overlap, also between tiles and between the pieces
    # that one size leaves to the next, so fill keeps its space to fill, and
    # the keep-out of the footprint is the layer's space less that half.
    margin = um(space_fill) // 2
    reach = um(space_shapes) - margin
    if keep_out == "cells":
        blocked_all = cells.sized(reach)
    elif keep_out == "macros":
        blocked_all = macros.sized(reach)
    else:
        blocked_all = db.Region()

    inner = die.enlarged(-um(edge), -um(edge))
    for x in range(inner.left, inner.right, tile):
        for y in range(inner.bottom, inner.top, tile):
            window = db.Box(x, y, min(x + tile, inner.right), min(y + tile, inner.top))
            search = window.enlarged(um(space_shapes), um(space_shapes))

            # Shapes of every datatype of the layer, pins included, keep the
            # fill away; Activ looks only at the cell outlines.
            blocked = blocked_all & db.Region(search)
            if keep_out != "cells":
                for index in shapes:
                    blocked.insert(top.begin_shapes_rec_touching(index, search))
                blocked.merge()
                blocked = blocked.sized(reach)

            # The free area is shrunk by one grid step and counted in grid
            # steps while the fill is placed, which keeps every fill shape on
            # the manufacturing grid.
            free = (db.Region(window) - blocked).sized(-grid)
            free.transform(db.ICplxTrans(1.0 / grid))
            for master, box in masters:
                if free.is_empty():
                    break
                footprint = box.enlarged(margin, margin)
                remaining = db.Region()
                on_grid.fill_region(free, master.cell_index(),
                                    db.Box(footprint.left // grid, footprint.bottom // grid,
                                           footprint.right // grid, footprint.top // grid),
                                    db.Vector(footprint.width() // grid, 0),
                                    db.Vector(0, footprint.height() // grid), None,
                                    remaining, db.Vector(0, 0))
                free = remaining

            for instance in on_grid.each_inst():
                array = instance.cell_inst
                filler.insert(db.CellInstArray(array.cell_index, db.Trans(array.trans.disp * grid),
                                               array.a * grid, array.b * grid,
                                               max(array.na, 1), max(array.nb, 1)))
            on_grid.clear_insts()

    seconds[name] = time.time() - start
    for master, box in masters:
        area_of_master[master.cell_index()] = (name, box.area())

top.insert(db.CellInstArray(filler.cell_index(), db.Trans()))
layout.delete_cell(on_grid.cell_index())

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Each layer's fill as a share of the die, before the kit's density rules
# add the drawn shapes.
count = {}
area = {}
for instance in filler.each_inst():
    name, box_area = area_of_master[instance.cell_index]
    count[name] = count.get(name, 0) + instance.size()
    area[name] = area.get(name, 0) + instance.size() * box_area

for name, *_ in RULES:
    share = 100.0 * area.get(name, 0) / die.area()
    print(f"fill: {name:9s} {count.get(name, 0):8d} shapes, {share:5.2f}% of the die, {seconds[name]:5.1f} s")

empty = [name for name, *_ in RULES if not count.get(name)]
if empty:
    sys.exit(f"fill: no fill on {' '.join(empty)}")

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------

layout.write(args.out)
print(f"fill: wrote {args.out}")
