#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pin_table.py   Pin order and positions of the block abstract
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

BUSES = (("pt_in", "INPUT", "west"), ("pt_out", "OUTPUT", "east"))
EDGES = ("west", "east", "north", "south")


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


def edge_pins(size, pins):
    """Signal pins of each edge as (centre along the edge, name, layers), in
    order of position: south to north on the west and east edges, west to east
    on the north and south edges."""
    edges = {edge: [] for edge in EDGES}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise TableError(f"pin {name} has no shape")
        x1 = min(shape[1] for shape in pin["shapes"])
        y1 = min(shape[2] for shape in pin["shapes"])
        x2 = max(shape[3] for shape in pin["shapes"])
        y2 = max(shape[4] for shape in pin["shapes"])
        touched = [edge for edge, on in zip(EDGES, (x1 <= 0, x2 >= size[0], y2 >= size[1], y1 <= 0)) if on]
        if len(touched) != 1:
            where = " and ".join(touched) if touched else "no"
            raise TableError(f"pin {name} at ({x1}, {y1}) to ({x2}, {y2}) um touches {where} edge")
        edge = touched[0]
        centre = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
        layers = sorted({shape[0] for shape in pin["shapes"]})
        edges[edge].append((centre, name, layers))
    for found in edges.values():
        found.sort()
    return edges


def compare_order(built, reference, shown=3):
    """Lines that describe each edge, and whether every edge has the order of
    the reference."""
    lines = []
    same = True
    for edge in EDGES:
        names = [name for _, name, _ in built[edge]]
        wanted = [name for _, name, _ in reference[edge]]
        if names == wanted:
            lines.append(f"{edge:<6} {len(names)} pins in the reference order")
            continue
        same = False
        notes = []
        missing = [name for name in wanted if name not in names]
        extra = [name for name in names if name not in wanted]
        if missing:
            notes.append(f"not here: {', '.join(missing[:shown])}{', ...' if len(missing) > shown else ''}")
        if extra:
            notes.append(f"not in the reference: {', '.join(extra[:shown])}{', ...' if len(extra) > shown else ''}")
        places = [index for index, (name, other) in enumerate(zip(names, wanted)) if name != other]
        for index in places[:shown]:
            notes.append(f"place {index + 1} holds {names[index]} where the reference has {wanted[index]}")
        counts = f" of {len(wanted)}" if len(wanted) != len(names) else ""
        lines.append(f"{edge:<6} {len(names)} pins{counts}, {len(places)} places differ from the reference: "
                     f"{'; '.join(notes)}")
    return lines, same


def compare_bits(built, reference, bits):
    """Problems with the pass-through bits: each bus must run from bit 0 in
    the south to the last bit in the north at the reference's pitch, on the
    reference's layers."""
    problems = []
    pitch = None
    for bus, direction, edge in BUSES:
        theirs = bus_bits(reference[1], bus, direction, edge, bits, reference[0])
        wanted = {theirs[bit][1] - theirs[bit - 1][1] for bit in range(1, bits)}
        if len(wanted) != 1 or min(wanted) <= 0:
            raise TableError(f"{bus} of the reference is not at one pitch from south to north")
        pitch = min(wanted)
        try:
            ours = bus_bits(built[1], bus, direction, edge, bits, built[0])
        except TableError as error:
            problems.append(str(error))
            continue
        steps = {ours[bit][1] - ours[bit - 1][1] for bit in range(1, bits)}
        if steps != wanted:
            problems.append(f"{bus} steps {', '.join(height(step) for step in sorted(steps))} um "
                            f"where the reference steps {height(pitch)} um")
        layers = [bit for bit in range(bits) if ours[bit][0] != theirs[bit][0]]
        if layers:
            bit = layers[0]
            problems.append(f"{bus}[{bit}] on {ours[bit][0]} where the reference has {theirs[bit][0]}"
                            f"{f' ({len(layers)} bits)' if len(layers) > 1 else ''}")
    return problems, pitch


def position_rows(edges):
    """Rows of the position table, with runs of consecutive bits of one bus
    joined in one row."""
    rows = []
    for edge in EDGES:
        runs = []
        for centre, name, layers in edges[edge]:
            match = re.fullmatch(r"(.+)\[(\d+)\]", name)
            bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            last = runs[-1] if runs else None
            if last and last["bus"] == bus and last["bits"] and bit is not None:
                previous = last["bits"][-1]
                step = previous - last["bits"][-2] if len(last["bits"]) > 1 else bit - previous
                if abs(step) == 1 and bit - previous == step:
                    last["bits"].append(bit)
                    last["layers"] |= set(layers)
                    last["to"] = centre
                    continue
            runs.append({"bus": bus, "bits": [] if bit is None else [bit], "layers": set(layers),
                         "from": centre, "to": centre})
        axis = "y" if edge in ("west", "east") else "x"
        for index, run in enumerate(runs):
            if len(run["bits"]) > 1:
                pins = f"{run['bus']}[{run['bits'][0]}:{run['bits'][-1]}]"
            elif run["bits"]:
                pins = f"{run['bus']}[{run['bits'][0]}]"
            else:
                pins = run["bus"]
            where = height(run["from"]) if run["from"] == run["to"] else \
                f"{height(run['from'])} to {height(run['to'])}"
            rows.append([edge if index == 0 else "", f"``{pins}``", ", ".join(sorted(run["layers"])),
                         f"{axis} {where}"])
    return rows


def grid(heading, rows):
    """A plain grid table."""
    widths = [max(len(cell) for cell in column) + 2 for column in zip(heading, *rows)]

    def line(cells):
        return "|" + "|".join(f" {cell:<{width - 1}}" for cell, width in zip(cells, widths)) + "|"

    def rule(mark):
        return "+" + "+".join(mark * width for width in widths) + "+"

    lines = [rule("-"), line(heading), rule("=")]
    for cells in rows:
        lines += [line(cells), rule("-")]
    return lines


def write_table(output, command, title, lines):
    header = [
        f".. Generated by {command}",
        "",
        ".. " + "-" * 76,
        f".. {output.name}   {title}",
        ".. " + "-" * 76,
        "",
    ]
    # The table replaces the old one only once it is complete.
    partial = output.with_name(output.name + ".partial")
    partial.write_text("\n".join(header + lines) + "\n")
    os.replace(partial, output)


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

def readable(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise TableError(f"{path} is missing or empty")
    return read_abstract(path)


def main():
    parser = argparse.ArgumentParser(description="Write or check the pin order of the abstract.")
    parser.add_argument("--lef", required=True, type=Path, help="abstract of the block")
    parser.add_argument("--bits", type=int, help="width of the pass-through bus")
    parser.add_argument("--output", type=Path, help="pass-through pin table to write")
    parser.add_argument("--reference", type=Path, help="abstract whose pin order along each edge must be kept")
    parser.add_argument("--positions", type=Path, help="table of pin positions by edge to write")
    args = parser.parse_args()
    if not (args.output or args.reference or args.positions):
        parser.error("give --output, --reference or --positions")
    if (args.output or args.reference) and not args.bits:
        parser.error("--output and --reference need --bits")

    try:
        size, pins = readable(args.lef)
        if args.reference or args.positions:
            edges = edge_pins(size, pins)
        if args.output:
            buses = [bus_bits(pins, bus, direction, edge, args.bits, size) for bus, direction, edge in BUSES]
        if args.reference:
            reference = readable(args.reference)
            order, same = compare_order(edges, edge_pins(*reference))
            problems, pitch = compare_bits((size, pins), reference, args.bits)
    except TableError as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 2

    if args.output:
        rows = []
        for bit in range(args.bits):
            (in_layer, in_y), (out_layer, out_y) = buses[0][bit], buses[1][bit]
            rows.append([str(bit), in_layer, height(in_y), out_layer, height(out_y)])
        command = f"python3 flow/pin_table.py --lef {args.lef} --bits {args.bits} --output {args.output}"
        write_table(args.output, f"make pin-table, which runs {command}", "Pass-through pin order of the abstract",
                    table(["``pt_in``, west edge", "``pt_out``, east edge"], rows))
        print(f"pin_table: {args.bits} bits of {', '.join(bus for bus, _, _ in BUSES)} written to {args.output}")

    if args.positions:
        command = f"python3 flow/pin_table.py --lef {args.lef} --positions {args.positions}"
        write_table(args.positions, f"make pin-positions, which runs {command}", "Pin positions of the abstract by edge",
                    grid(["Edge", "Pins", "Layer", "Centre (um)"], position_rows(edges)))
        print(f"pin_table: {sum(len(found) for found in edges.values())} signal pins of {args.lef} "
              f"written by edge to {args.positions}")

    if args.reference:
        for line in order:
            print(f"pin_order: {line}")
        buses = " and ".join(bus for bus, _, _ in BUSES)
        if problems:
            print(f"pin_order: pass-through {'; '.join(problems)}")
        else:
            print(f"pin_order: pass-through {buses}, bit 0 south to bit {args.bits - 1} north, "
                  f"{height(pitch)} um apart on the reference's layers")
        if not same or problems:
            print(f"pin_order: FAIL {args.lef} does not keep the pin order of {args.reference}")
            return 1
        print(f"pin_order: PASS {args.lef} keeps the pin order of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
