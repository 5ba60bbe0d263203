#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_sources.py   Supply feed points under the chip grid
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

STRAP_LAYER = "TopMetal1"
NETS = ("VDD", "VSS")

TOKEN = re.compile(r"\(|\)|[^\s()]+")
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}
WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}


class SourceError(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

def read_def(path):
    units = None
    die = None
    special = []
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise SourceError(f"{path}: die area is not a rectangle: {line.strip()}")
                die = numbers
            elif words[0] == "SPECIALNETS":
                inside = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                inside = False
            elif inside:
                special.append(line)

    if units is None or die is None:
        raise SourceError(f"{path}: no UNITS or DIEAREA statement")
    if not special:
        raise SourceError(f"{path}: no SPECIALNETS section")
    return units, die, "".join(special)


def point(tokens, index, last):
    if tokens[index] != "(":
        raise SourceError(f"expected a point at '{' '.join(tokens[index:index + 4])}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise SourceError(f"cannot read point '{' '.join(tokens[index:end + 1])}'")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else 0
    return (x, y, extension), end + 1


def segment_box(start, end, width, net):
    # Special wires end flush with their points unless an extension is given.
    half = width // 2
    (x1, y1, e1), (x2, y2, e2) = start, end
    if x1 == x2:
        low, high = sorted([(y1, e1), (y2, e2)])
        return (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])
    if y1 == y2:
        low, high = sorted([(x1, e1), (x2, e2)])
        return (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)
    raise SourceError(f"{net}: diagonal {STRAP_LAYER} segment {start[:2]} to {end[:2]}")


def net_shapes(statement):
    tokens = TOKEN.findall(statement)
    if len(tokens) < 2 or tokens[0] != "-":
        raise SourceError(f"cannot read special net '{' '.join(tokens[:6])}'")
    net = tokens[1]
    boxes = []
    index = 2
    layer = None
    width = 0
    last = None

    while index < len(tokens):
        token = tokens[index]

        if token == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            if keyword in WIRING:
                index += 3 if keyword == "SHIELD" else 2
                layer, width, last = tokens[index], int(tokens[index + 1]), None
                index += 2
            elif keyword in WIRE_OPTIONS and layer is not None:
                index += 3
            elif keyword == "RECT":
                layer = None
                rect_layer = tokens[index + 2]
                index += 3
                if tokens[index] == "+":
                    index += 3
                low, index = point(tokens, index, (0, 0))
                high, index = point(tokens, index, low)
                if rect_layer == STRAP_LAYER:
                    boxes.append((min(low[0], high[0]), min(low[1], high[1]),
                                  max(low[0], high[0]), max(low[1], high[1])))
            elif keyword == "POLYGON" and tokens[index + 2] == STRAP_LAYER:
                raise SourceError(f"{net}: {STRAP_LAYER} polygons are not read")
            else:
                layer = None
                index += 2

        elif token == "NEW" and layer is not None:
            layer, width, last = tokens[index + 1], int(tokens[index + 2]), None
            index += 3

        elif token == "(" and layer is not None:
            here, index = point(tokens, index, last or (0, 0))
            if last is not None and layer == STRAP_LAYER:
                boxes.append(segment_box(last, here, width, net))
            last = here

        else:
            index += 1

    return net, boxes


def strap_shapes(text):
    shapes = {}
    for statement in text.split(";"):
        if not statement.strip() or statement.split()[0] != "-":
            continue
        net, boxes = net_shapes(statement)
        shapes.setdefault(net, []).extend(boxes)
    return shapes


# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

def chip_straps(first, pitch, width, die):
    centres = []
    centre = first
    while centre + width // 2 <= die[3]:
        if centre - width // 2 >= die[1]:
            centres.append(centre)
        centre += pitch
    return centres


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def crossings(net, boxes, centres, width, others, units):
    upright = [box for box in boxes if box[3] - box[1] > box[2] - box[0]]
    flat = [box for box in boxes if box not in upright]
    if flat:
        corner = f"({flat[0][0] / units:.3f}, {flat[0][1] / units:.3f}) um"
        raise SourceError(f"{net}: {len(flat)} {STRAP_LAYER} shapes are not upright, "
                          f"the first from {corner}")
    if not upright:
        raise SourceError(f"{net}: no {STRAP_LAYER} straps")

    points = set()
    for strap in upright:
        x2 = strap[0] + strap[2]
        for centre in centres:
            overlap = min(strap[3], centre + width // 2) - max(strap[1], centre - width // 2)
            if overlap <= 0:
                continue
            where = f"({x2 / 2 / units:.3f}, {centre / units:.3f}) um"
            if not any(inside(x2 / 2, centre, box) for box in upright):
                raise SourceError(f"{net}: crossing at {where} is off the net's "
                                  f"{STRAP_LAYER} wires")
            if any(inside(x2 / 2, centre, box) for box in others):
                raise SourceError(f"{net}: crossing at {where} also lies on another "
                                  f"net's {STRAP_LAYER} wires")
            points.add((x2, centre))

    if not points:
        raise SourceError(f"{net}: no chip strap crosses its {STRAP_LAYER} straps")
    return [(x2 / 2, y) for x2, y in sorted(points)], len(upright)


# ------------------------------------------------------------------------------
# Fragment
# ------------------------------------------------------------------------------

def fragment(name, arguments, sources, counts):
    pitch = arguments.pitch
    lines = [
        "# " + "-" * 78,
        f"# {name}   Generated supply feed points at the chip grid",
        "# " + "-" * 78,
        "",
        "# Generated by make power-sources, which runs",
        f"#   python3 flow/power_sources.py --def {arguments.def_file}",
        f"#   --output {arguments.output}",
        f"#   --first-vdd {arguments.first_vdd:g} --pitch {pitch:g} --width {arguments.width:g}",
        "# Edit the generator or its arguments, not this file.",
        "",
        f"# Chip TopMetal2 straps of {arguments.width:g} um, east-west, from the south die edge:",
        f"# VDD at y = {arguments.first_vdd:g} + {pitch:g} k um, "
        f"VSS at y = {arguments.first_vdd + pitch / 2:g} + {pitch:g} k um.",
    ]
    for net in NETS:
        lines.append(f"# {net}: {counts[net][0]} chip straps over {counts[net][1]} "
                     f"{STRAP_LAYER} shapes, {len(sources[net])} feed points.")

    lines += ["", "[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        lines += [f'    ["{STRAP_LAYER}", {x:9.3f}, {y:9.3f}],' for x, y in sources[net]]
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Feed points where the chip's TopMetal2 "
                                     "straps cross the block's TopMetal1 straps.")
    parser.add_argument("--def", dest="def_file", default="build/final/cir_tracker.def")
    parser.add_argument("--output", default="signoff/cir_tracker.power.toml")
    parser.add_argument("--first-vdd", type=float, default=26.46,
                        help="centre of the first VDD strap above the south die edge, um")
    parser.add_argument("--pitch", type=float, default=75.6,
                        help="pitch of each net's straps in um, with VSS half a pitch above VDD")
    parser.add_argument("--width", type=float, default=10.0, help="strap width, um")
    arguments = parser.parse_args()

    try:
        units, die, text = read_def(arguments.def_file)
        shapes = strap_shapes(text)

        pitch = round(arguments.pitch * units)
        width = round(arguments.width * units)
        first = {"VDD": round(arguments.first_vdd * units)}
        first["VSS"] = first["VDD"] + pitch // 2
        if pitch % 2 or width % 2 or width <= 0 or width >= pitch // 2:
            raise SourceError("pitch and width must be even in DEF units, and the width "
                              "below half the pitch")

        sources = {}
        counts = {}
        for net in NETS:
            others = [box for other, boxes in shapes.items() if other != net for box in boxes]
            centres = chip_straps(first[net], pitch, width, die)
            if not centres:
                raise SourceError(f"{net}: no chip strap fits inside the die")
            points, straps = crossings(net, shapes.get(net, []), centres, width, others, units)
            sources[net] = [(x / units, y / units) for x, y in points]
            counts[net] = (len(centres), straps)
    except (SourceError, OSError, ValueError, IndexError) as error:
        print(f"power_sources: {error}", file=sys.stderr)
        return 1

    output = Path(arguments.output)
    output.write_text(fragment(output.name, arguments, sources, counts))
    for net in NETS:
        print(f"power_sources: {net} {len(sources[net])} feed points, "
              f"{counts[net][0]} chip straps over {counts[net][1]} {STRAP_LAYER} shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
