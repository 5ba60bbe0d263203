#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pin_table.py   Pass-through pin order from the block abstract
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

BUSES = (("pt_in", "INPUT", "west"), ("pt_out", "OUTPUT", "east"))


class TableError(Exception):
    pass


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

def number(word, where):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise TableError(f"{where}: '{word}' is no number")


def read_abstract(path):
    """Size of the macro and every pin's direction, use and shapes, in um."""
    size = None
    pins = {}
    name = None
    layer = None
    in_obstruction = False
    with open(path) as stream:
        for line_number, raw in enumerate(stream, 1):
            words = raw.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            where = f"{path}:{line_number}"
            key = words[0]

            if key == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise TableError(f"{where}: unparsed size '{raw.strip()}'")
                size = (number(words[1], where), number(words[3], where))
            elif key == "PIN":
                name = words[1]
                layer = None
                pins[name] = {"direction": None, "use": None, "shapes": []}
            elif key == "OBS":
                in_obstruction = True
            elif key == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif key == "END" and name is not None and words[1:] == [name]:
                name = None
            elif name is None or in_obstruction:
                continue
            elif key in ("DIRECTION", "USE"):
                pins[name][key.lower()] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                if len(words) != 5 or layer is None:
                    raise TableError(f"{where}: unparsed shape of pin {name}")
                corners = [number(word, where) for word in words[1:]]
                pins[name]["shapes"].append((layer, *corners))

    if size is None or not pins:
        raise TableError(f"{path}: no macro size or no pins")
    if name is not None:
        raise TableError(f"{path}: pin {name} has no end")
    return size, pins


# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

def bus_bits(pins, bus, direction, edge, width, size):
    """Layer and centre height of every bit of one bus on its edge."""
    found = {}
    for name in pins:
        match = re.fullmatch(rf"{bus}\[(\d+)\]", name)
        if match:
            found[int(match.group(1))] = name
    missing = [str(bit) for bit in range(width) if bit not in found]
    if missing:
        raise TableError(f"{bus}: no pin for bit{'s' if len(missing) > 1 else ''} {', '.join(missing)}")
    extra = [str(bit) for bit in sorted(found) if bit >= width]
    if extra:
        raise TableError(f"{bus}: pin for bit {', '.join(extra)} beyond the width of {width}")

    bits = []
    for bit in range(width):
        name = found[bit]
        pin = pins[name]
        if (pin["direction"], pin["use"]) != (direction, "SIGNAL"):
            raise TableError(f"{name} is {pin['direction']} {pin['use']}, not {direction} SIGNAL")
        if len(pin["shapes"]) != 1:
            raise TableError(f"{name} has {len(pin['shapes'])} shapes, not one")
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        on_edge = x1 == 0 if edge == "west" else x2 == size[0]
        if not on_edge:
            raise TableError(f"{name} at x = {x1} to {x2} um is not on the {edge} edge")
        bits.append((layer, (y1 + y2) / 2))
    return bits


def height(value):
    text = f"{value:.3f}"
    return text[:-1] if text.endswith("0") else text


def table(buses, rows):
    """A grid table with each bus over its layer and height column."""
    heading = ["Bit", "Layer", "y (um)", "Layer", "y (um)"]
    widths = [max(len(cell) for cell in column) + 2 for column in zip(heading, *rows)]
    for index, bus in zip((1, 3), buses):
        short = len(bus) + 2 - (widths[index] + widths[index + 1] + 1)
        if short > 0:
            widths[index] += short // 2
            widths[index + 1] += short - short // 2
    spans = [widths[0], widths[1] + widths[2] + 1, widths[3] + widths[4] + 1]

    def line(cells, sizes):
        return "|" + "|".join(f" {cell:<{size - 1}}" for cell, size in zip(cells, sizes)) + "|"

    def rule(mark):
        return "+" + "+".join(mark * width for width in widths) + "+"

    lines = [
        rule("-"),
        line(["Bit"] + buses, spans),
        "|" + " " * widths[0] + rule("-")[widths[0] + 1:],
        line([""] + heading[1:], widths),
        rule("="),
    ]
    for cells in rows:
        lines += [line(cells, widths), rule("-")]
    return lines


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the pass-through pin order of the abstract.")
    parser.add_argument("--lef", required=True, type=Path, help="abstract of the block")
    parser.add_argument("--bits", required=True, type=int, help="width of the pass-through bus")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    try:
        if not args.lef.is_file() or args.lef.stat().st_size == 0:
            raise TableError(f"{args.lef} is missing or empty")
        size, pins = read_abstract(args.lef)
        buses = [bus_bits(pins, bus, direction, edge, args.bits, size) for bus, direction, edge in BUSES]
    except TableError as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1

    rows = []
    for bit in range(args.bits):
        (in_layer, in_y), (out_layer, out_y) = buses[0][bit], buses[1][bit]
        rows.append([str(bit), in_layer, height(in_y), out_layer, height(out_y)])

    command = f"python3 flow/pin_table.py --lef {args.lef} --bits {args.bits} --output {args.output}"
    lines = [
        f".. Generated by make pin-table, which runs {command}",
        "",
        ".. " + "-" * 76,
        f".. {args.output.name}   Pass-through pin order of the abstract",
        ".. " + "-" * 76,
        "",
    ]
    lines += table(["``pt_in``, west edge", "``pt_out``, east edge"], rows)

    # The table replaces the old one only once it is complete.
    partial = args.output.with_name(args.output.name + ".partial")
    partial.write_text("\n".join(lines) + "\n")
    os.replace(partial, args.output)
    print(f"pin_table: {args.bits} bits of {', '.join(bus for bus, _, _ in BUSES)} written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
