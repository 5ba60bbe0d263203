# ------------------------------------------------------------------------------
# fill_def.py   Metal fill of a GDS into a DEF copy
# ------------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy a final DEF with the metal fill of its GDS.")
parser.add_argument("--gds", required=True, help="filled layout")
parser.add_argument("--top", required=True)
parser.add_argument("--def", dest="def_in", required=True, help="final DEF of the same layout")
parser.add_argument("--map", required=True, help="layer map with the FILL layers")
parser.add_argument("--as", dest="form", choices=["ground", "fills"], required=True,
                    help="special wires of a ground net, or the DEF's FILLS section")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"fill_def: {message}")


# ------------------------------------------------------------------------------
# Fill layers
# ------------------------------------------------------------------------------

# The map's FILL rows of the routing layers give the fill's layer and datatype.
fill_layers = {}
with open(args.map) as channel:
    for line in channel:
        words = line.split()
        if len(words) == 4 and words[1] == "FILL" and re.fullmatch(r"(Top)?Metal\d", words[0]):
            fill_layers[words[0]] = (int(words[2]), int(words[3]))
if not fill_layers:
    fail(f"{args.map} gives no FILL layer of a metal")

# ------------------------------------------------------------------------------
# Fill shapes
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    fail(f"no cell {args.top} in {args.gds}")

with open(args.def_in) as channel:
    text = channel.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not units or not die:
    fail(f"{args.def_in} has no UNITS or rectangular DIEAREA")
scale = layout.dbu * int(units.group(1))
if abs(scale - round(scale)) > 1e-9:
    fail(f"the GDS unit of {layout.dbu} um is no whole number of DEF units")
scale = int(round(scale))

# The GDS is merged from this DEF, so both share the origin. A fill shape
# outside the die means that they do not belong together.
die_box = db.Box(*(int(value) for value in die.groups()))

rectangles = {}
for name, (number, datatype) in fill_layers.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    boxes = []
    for shape in top.begin_shapes_rec(index).each():
        polygon = shape.shape().polygon.transformed(shape.trans())
        if not polygon.is_box():
            fail(f"a fill shape of {name} is not a rectangle")
        box = polygon.bbox()
        box = db.Box(box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)
        if not die_box.contains(box.p1) or not die_box.contains(box.p2):
            fail(f"a fill shape of {name} at {box} lies outside the die {die_box}")
        if box.width() % 2 or box.height() % 2:
            fail(f"a fill shape of {name} at {box} has an odd size, which a wire cannot draw")
        boxes.append(box)
    if boxes:
        rectangles[name] = boxes

if not rectangles:
    fail(f"no fill shapes on {', '.join(fill_layers)} in {args.gds}")

# ------------------------------------------------------------------------------
# DEF copy
# ------------------------------------------------------------------------------

# Grounded fill is drawn as special wires of a net of its own, each wire as
# wide as the rectangle's shorter side, which is the upper bound of floating
# fill. The FILLS section holds the rectangles as they are.
lines = []
if args.form == "ground":
    lines.append("    - FILL_GROUND + USE GROUND")
    first = True
    for name, boxes in rectangles.items():
        for box in boxes:
            if box.width() >= box.height():
                middle = (box.bottom + box.top) // 2
                width, start, end = box.height(), (box.left, middle), (box.right, middle)
            else:
                middle = (box.left + box.right) // 2
                width, start, end = box.width(), (middle, box.bottom), (middle, box.top)
            keyword = "+ ROUTED" if first else "  NEW"
            lines.append(f"      {keyword} {name} {width} + SHAPE FILLWIRE "
                         f"( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )")
            first = False
    lines[-1] += " ;"

    count = re.search(r"^SPECIALNETS (\d+) ;$", text, re.M)
    if not count or text.count("\nEND SPECIALNETS\n") != 1:
        fail(f"{args.def_in} has no single SPECIALNETS section")
    text = (text[:count.start()] + f"SPECIALNETS {int(count.group(1)) + 1} ;"
            + text[count.end():])
    text = text.replace("\nEND SPECIALNETS\n", "\n" + "\n".join(lines) + "\nEND SPECIALNETS\n")
else:
    if re.search(r"^FILLS ", text, re.M):
        fail(f"{args.def_in} already has a FILLS section")
    total = sum(len(boxes) for boxes in rectangles.values())
    lines.append(f"FILLS {total} ;")
    for name, boxes in rectangles.items():
        for box in boxes:
            lines.append(f"    - LAYER {name} RECT ( {box.left} {box.bottom} ) ( {box.right} {box.top} ) ;")
    lines.append("END FILLS")
    at = re.search(r"^SPECIALNETS ", text, re.M)
    if not at:
        fail(f"{args.def_in} has no SPECIALNETS section")
    text = text[:at.start()] + "\n".join(lines) + "\n\n" + text[at.start():]

with open(args.out, "w") as channel:
    channel.write(text)

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

die_area = die_box.area()
for name, boxes in rectangles.items():
    area = sum(box.area() for box in boxes)
    print(f"fill_def: {name:9s} {len(boxes):8d} shapes, {100.0 * area / die_area:5.2f}% of the die")
print(f"fill_def: wrote {args.out} with the fill as {args.form}")
