#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_views.py   Abstract and timing models against the routed layout
# ------------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import traceback
from pathlib import Path

# The block owns Metal1 to TopMetal1, and TopMetal2 belongs to the chip.
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"

# Port slacks of a model may stray from sign-off's by 1% of the shortest
# clock period (0.087 ns at 115 MHz), either way. Written from sign-off's own
# parasitics, the models of the 1.0 layout gave its port slacks to 0.008 ns.
# Written from the hand-off extraction, whose capacitance is 3% above
# sign-off's in total, they read up to 0.067 ns lower (slow corner, setup of
# axi_araddr[3]) and at most 0.024 ns higher. The bound keeps 0.020 ns above
# the largest of these. The differences do not shrink with the period, so the
# 133 MHz grade gives bounds of its own in ns by --bounds, one below sign-off's
# slack and one above it.
TOLERANCE_SHARE = 0.01

CORNER_PREFIXES = {"slow": "slow_", "fast": "fast_"}

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


class InputError(Exception):
    pass


class Results:
    def __init__(self):
        self.failed = 0

    def report(self, name, passed, detail, problems=()):
        problems = list(problems)
        if problems:
            shown = ", ".join(problems[:4]) + (", ..." if len(problems) > 4 else "")
            detail = f"{detail} ({shown})"
        print(f"{'PASS' if passed else 'FAIL'} {name:<18} {detail}")
        if not passed:
            self.failed += 1


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def readable(path, what):
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"{what} {path} is missing or empty")
    return path


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def rect(layer, x1, y1, x2, y2):
    return (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_def(path):
    """Die, units and pins of the layout, with every pin shape placed."""
    units = None
    die = None
    design = None
    section = []
    in_pins = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise InputError(f"{path}: the die area is not a rectangle")
                die = tuple(numbers)
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                section.append(line)
    if design is None or units is None or die is None or not section:
        raise InputError(f"{path}: no design name, units, die area or pins")

    pins = {}
    for statement in " ".join(section).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise InputError(f"{path}: unparsed pin statement '{statement.strip()[:60]}'")
        name = tokens[1]
        pin = pins.setdefault(name, {"direction": None, "use": "SIGNAL", "shapes": set(), "ports": 0})
        pending = []
        at = 2
        while at < len(tokens):
            if tokens[at] != "+":
                raise InputError(f"{path}: unparsed word '{tokens[at]}' in pin {name}")
            keyword = tokens[at + 1]
            at += 2
            if keyword in ("NET", "DIRECTION", "USE"):
                value = tokens[at]
                at += 1
                if keyword == "DIRECTION":
                    pin["direction"] = value
                elif keyword == "USE":
                    pin["use"] = value
            elif keyword == "SPECIAL":
                pass
            elif keyword == "PORT":
                if pending:
                    raise InputError(f"{path}: pin {name} has shapes without a place")
            elif keyword == "LAYER":
                layer = tokens[at]
                numbers = tokens[at + 1:at + 9]
                if [numbers[0], numbers[3], numbers[4], numbers[7]] != ["(", ")", "(", ")"]:
                    raise InputError(f"{path}: unparsed shape of pin {name}")
                x1, y1, x2, y2 = (int(numbers[i]) for i in (1, 2, 5, 6))
                pending.append((layer, x1, y1, x2, y2))
                at += 9
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if tokens[at] != "(" or tokens[at + 3] != ")":
                    raise InputError(f"{path}: unparsed place of pin {name}")
                x, y = int(tokens[at + 1]), int(tokens[at + 2])
                orientation = tokens[at + 4]
                if orientation not in ORIENTATIONS:
                    raise InputError(f"{path}: pin {name} has orientation {orientation}")
                turn = ORIENTATIONS[orientation]
                for layer, x1, y1, x2, y2 in pending:
                    a = turn(x1, y1)
                    b = turn(x2, y2)
                    pin["shapes"].add(rect(layer, x + a[0], y + a[1], x + b[0], y + b[1]))
                pin["ports"] += 1
                pending = []
                at += 5
            else:
                raise InputError(f"{path}: pin {name} has '+ {keyword}', which the check does not read")
        if pending:
            raise InputError(f"{path}: pin {name} has shapes without a place")
    return design, units, die, pins


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lef(path):
    """The one macro of an abstract: size, origin, pins and obstructions."""
    macro = None
    units = None
    stack = []
    with open(path) as stream:
        lines = stream.readlines()
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = f"{path}:{number}"
        state = stack[-1] if stack else "top"
        key = words[0]

        if state == "top":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if key == "UNITS":
                stack.append("units")
            elif key == "MACRO":
                if macro is not None:
                    raise InputError(f"{where}: a second macro")
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
                stack.append("macro")
            elif words == ["END", "LIBRARY"]:
                stack.append("done")
            else:
                raise InputError(f"{where}: unparsed line '{line}'")
        elif state == "units":
            if key == "DATABASE" and words[1] == "MICRONS":
                units = int(float(words[2]))
            elif words == ["END", "UNITS"]:
                stack.pop()
            else:
                raise InputError(f"{where}: unparsed line '{line}'")
        elif state == "macro":
            if key in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                continue
            if key == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": set(), "ports": 0}
                macro["pins"][words[1]] = pin
                stack.append("pin")
            elif key == "OBS":
                stack.append("obs")
                layer = None
            elif words == ["END", macro["name"]]:
                stack.pop()
            else:
                raise InputError(f"{where}: unparsed line '{line}'")
        elif state == "pin":
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key.startswith("ANTENNA") or key == "SHAPE":
                continue
            elif key == "PORT":
                pin["ports"] += 1
                layer = None
                stack.append("port")
            elif key == "END":
                stack.pop()
            else:
                raise InputError(f"{where}: unparsed line '{line}'")
        elif state in ("port", "obs"):
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT" and len(words) == 5 and layer:
                x1, y1, x2, y2 = (float(word) for word in words[1:])
                shape = (layer, x1, y1, x2, y2)
                if state == "port":
                    pin["shapes"].add(shape)
                else:
                    macro["obstructions"].append(shape)
            elif key == "END":
                stack.pop()
            else:
                raise InputError(f"{where}: unparsed line '{line}'")
        else:
            raise InputError(f"{where}: text after the end of the library")
    if stack != ["done"] or macro is None or units is None or macro["size"] is None:
        raise InputError(f"{path}: the library, its units, macro or size is incomplete")
    return units, macro


def in_units(shape, units, origin):
    layer, *numbers = shape
    x1, y1, x2, y2 = (round((value + origin[i % 2]) * units) for i, value in enumerate(numbers))
    return rect(layer, x1, y1, x2, y2)


def covered_area(rects):
    """Area of the union of rectangles, in square database units."""
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def check_lef(results, lef_path, def_units, die, def_pins):
    units, macro = read_lef(lef_path)
    origin = macro["origin"]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]

    size = (round(macro["size"][0] * def_units), round(macro["size"][1] * def_units))
    results.report("lef_outline", size == (die_width, die_height) and die[:2] == (0, 0)
                   and origin == (0.0, 0.0),
                   f"{macro['size'][0]} x {macro['size'][1]} um, die {die_width / def_units} x "
                   f"{die_height / def_units} um from ({die[0]}, {die[1]})")

    lef_names = set(macro["pins"])
    def_names = set(def_pins)
    problems = [f"{name} only in the LEF" for name in sorted(lef_names - def_names)]
    problems += [f"{name} only in the DEF" for name in sorted(def_names - lef_names)]
    for name in sorted(lef_names & def_names):
        lef_pin = macro["pins"][name]
        def_pin = def_pins[name]
        if (lef_pin["direction"], lef_pin["use"]) != (def_pin["direction"], def_pin["use"]):
            problems.append(f"{name} {lef_pin['direction']} {lef_pin['use']} in the LEF, "
                            f"{def_pin['direction']} {def_pin['use']} in the DEF")
    signals = [name for name in def_names if def_pins[name]["use"] == "SIGNAL"]
    results.report("lef_pins", not problems,
                   f"{len(lef_names)} pins in the LEF, {len(def_names)} in the DEF, "
                   f"{len(signals)} of them signals", problems)

    problems = []
    layers = {}
    for name in sorted(lef_names & def_names):
        if def_pins[name]["use"] != "SIGNAL":
            continue
        lef_shapes = {in_units(shape, def_units, origin) for shape in macro["pins"][name]["shapes"]}
        if lef_shapes != def_pins[name]["shapes"]:
            problems.append(f"{name} at {sorted(lef_shapes)[:1]} in the LEF, "
                            f"{sorted(def_pins[name]['shapes'])[:1]} in the DEF")
        for shape in lef_shapes:
            layers[shape[0]] = layers.get(shape[0], 0) + 1
    counts = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
    results.report("lef_pin_shapes", not problems and bool(layers),
                   f"signal pin layers and places equal to the DEF ({counts})", problems)

    problems = []
    supplies = [name for name in def_names if def_pins[name]["use"] in ("POWER", "GROUND")]
    for name in sorted(supplies):
        if name not in macro["pins"]:
            continue
        lef_shapes = {in_units(shape, def_units, origin) for shape in macro["pins"][name]["shapes"]}
        off_layer = sorted({shape[0] for shape in lef_shapes if shape[0] != SUPPLY_LAYER})
        if off_layer:
            problems.append(f"{name} on {', '.join(off_layer)}")
        if lef_shapes != def_pins[name]["shapes"]:
            problems.append(f"{name} has {len(lef_shapes)} shapes in the LEF and "
                            f"{len(def_pins[name]['shapes'])} in the DEF, not the same")
    results.report("lef_supply", bool(supplies) and not problems,
                   f"{', '.join(sorted(supplies))} on {SUPPLY_LAYER} as in the DEF", problems)

    problems = []
    die_area = die_width * die_height
    by_layer = {}
    for shape in macro["obstructions"]:
        layer, *numbers = in_units(shape, def_units, origin)
        by_layer.setdefault(layer, []).append(numbers)
    for layer in BLOCK_LAYERS:
        area = covered_area(by_layer.get(layer, []))
        if area != die_area:
            problems.append(f"{layer} blocked over {100.0 * area / die_area:.1f}% of the die")
    for layer in sorted(set(by_layer) - set(BLOCK_LAYERS)):
        problems.append(f"obstruction on {layer}")
    for name, pin in macro["pins"].items():
        for layer in sorted({shape[0] for shape in pin["shapes"]} - set(BLOCK_LAYERS)):
            problems.append(f"pin {name} on {layer}")
    results.report("lef_obstructions", not problems,
                   f"{BLOCK_LAYERS[0]} to {BLOCK_LAYERS[-1]} blocked over the whole die, "
                   f"nothing above", problems)


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def read_liberty(path):
    """The Liberty file as nested groups: (name, arguments, attributes, groups)."""
    text = Path(path).read_text()
    tokens = []
    at = 0
    while at < len(text):
        match = LIBERTY_TOKEN.match(text, at)
        if not match:
            raise InputError(f"{path}: unreadable text at offset {at}")
        token = match.group(0)
        at = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token.strip('"'))

    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise InputError(f"{path}: the file ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise InputError(f"{path}: '{expected}' expected near '{' '.join(tokens[position - 3:position + 3])}'")
        position += 1
        return token

    def peek():
        if position >= len(tokens):
            raise InputError(f"{path}: the file ends inside a group")
        return tokens[position]

    def group_body():
        attributes = {}
        groups = []
        while True:
            name = take()
            if name == "}":
                return attributes, groups
            token = take()
            if token == ":":
                value = []
                while peek() != ";":
                    value.append(take())
                take(";")
                attributes[name] = " ".join(value)
            elif token == "(":
                arguments = []
                while peek() != ")":
                    word = take()
                    if word != ",":
                        arguments.append(word)
                take(")")
                if peek() == "{":
                    take("{")
                    inner_attributes, inner_groups = group_body()
                    groups.append((name, arguments, inner_attributes, inner_groups))
                else:
                    take(";")
            else:
                raise InputError(f"{path}: unparsed statement '{name} {token}'")

    take("library")
    take("(")
    library_name = take()
    take(")")
    take("{")
    attributes, groups = group_body()
    if position != len(tokens):
        raise InputError(f"{path}: text after the library group")
    return ("library", [library_name], attributes, groups)


def model_ports(path):
    """Cell name and {port: (direction, bus range or None)} of a one-cell model."""
    library = read_liberty(path)
    types = {}
    cells = []
    for name, arguments, attributes, groups in library[3]:
        if name == "type":
            types[arguments[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
        elif name == "cell":
            cells.append((arguments[0], groups))
    if len(cells) != 1:
        raise InputError(f"{path}: {len(cells)} cells, and a block model has one")
    cell, groups = cells[0]
    ports = {}
    for name, arguments, attributes, inner in groups:
        if name == "bus":
            bus_type = attributes.get("bus_type")
            if bus_type not in types:
                raise InputError(f"{path}: bus {arguments[0]} has no known type")
            ports[arguments[0]] = (attributes.get("direction"), types[bus_type])
        elif name == "pin":
            ports[arguments[0]] = (attributes.get("direction"), None)
    if not ports or any(direction not in ("input", "output", "inout") for direction, _ in ports.values()):
        raise InputError(f"{path}: a port of {cell} has no direction")
    return cell, ports


def bits(ports):
    found = {}
    for name, (direction, span) in ports.items():
        if span is None:
            found[name] = direction
        else:
            step = 1 if span[1] >= span[0] else -1
            for bit in range(span[0], span[1] + step, step):
                found[f"{name}[{bit}]"] = direction
    return found


def write_top(path, cell, ports):
    names = sorted(ports)
    lines = [f"module {cell}_top ({', '.join(names)});"]
    for name in names:
        direction, span = ports[name]
        width = f"[{span[0]}:{span[1]}] " if span else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  {cell} u_block ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return f"{cell}_top"


# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

def signoff_corner(folder, corner, def_path):
    """The sign-off corner that matches a model corner, after checking the run."""
    report_path = readable(folder / "report.json", "sign-off report")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{report_path} is not JSON: {error}")
    slack = report.get("checks", {}).get("slack")
    if not slack or not slack.get("items"):
        raise InputError(f"{report_path} has no slack check")
    names = [item["name"] for item in slack["items"]]
    corners = sorted({name.split("/")[2] for name in names
                      if name.startswith("setup/func/") and name.split("/")[2].startswith(CORNER_PREFIXES[corner])})
    if len(corners) != 1:
        raise InputError(f"{report_path} has no setup item of mode func at one {corner} corner")
    layouts = {key: value for key, value in report.get("inputs", {}).items() if key.endswith(".def")}
    digest = sha256(def_path)
    if digest not in layouts.values():
        raise InputError(f"{report_path} was made from another layout than {def_path}")
    return corners[0]


def signoff_slacks(folder, corner_name):
    """Worst sign-off slack of each budgeted port and of each endpoint, by side."""
    timing = folder / "timing" / "func" / corner_name
    facts = readable(timing / "sta.tsv", "sign-off timing facts")
    effective = readable(timing / "effective.sdc", "sign-off constraints")

    budgeted = set()
    for line in effective.read_text().splitlines():
        match = re.match(r"set_(input|output)_delay .*\[get_ports (?:\{([^}]+)\}|([^\s\]]+))\]\s*$", line)
        if match:
            budgeted.add(match.group(2) or match.group(3))
    if not budgeted:
        raise InputError(f"{effective} budgets no port")

    slacks = {}
    endpoints = {}
    kinds = set()
    with open(facts) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise InputError(f"{facts}:{number}: a slack line with {len(fields)} fields")
            side, check, _, value, end, start = fields[1:]
            try:
                value = float(value)
            except ValueError:
                raise InputError(f"{facts}:{number}: slack '{value}' is no number")
            if check not in ("setup", "hold", "output setup", "output hold"):
                continue
            kinds.add(check)
            if (end, side) not in endpoints or value < endpoints[(end, side)][1]:
                endpoints[(end, side)] = (start, value)
            for port in (start, end):
                if port in budgeted:
                    key = (port, side)
                    slacks[key] = min(slacks.get(key, value), value)
    missing = {"setup", "hold", "output setup", "output hold"} - kinds
    if missing:
        raise InputError(f"{facts} has no {', '.join(sorted(missing))} slack")
    return budgeted, slacks, endpoints


# ------------------------------------------------------------------------------
# Model timing
# ------------------------------------------------------------------------------

def run(command, environment, log):
    with open(log, "w") as stream:
        status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    text = Path(log).read_text()
    if status != 0 or re.search(r"^(\[ERROR|Error)", text, re.M):
        tail = "\n".join(text.splitlines()[-5:])
        raise InputError(f"{' '.join(command[:2])} stopped, see {log}:\n{tail}")
    return text


def model_slacks(args, corner, lib_path, work):
    cell, ports = model_ports(lib_path)
    environment = dict(os.environ, VIEWS_CORNER=corner)

    arrival = work / f"arrival_{corner}.tsv"
    ends_file = work / f"ends_{corner}.tsv"
    environment.update(VIEWS_STEP="arrival", VIEWS_OUT=str(arrival), VIEWS_ENDS=str(ends_file),
                       VIEWS_DEF=str(args.def_file), VIEWS_SPEF=str(getattr(args, f"{corner}_spef")),
                       VIEWS_SDC=str(args.sdc))
    run(shlex.split(args.openroad) + ["flow/check_views.tcl"], environment, work / f"arrival_{corner}.log")
    references = [line.split("\t") for line in readable(arrival, "arrival list").read_text().splitlines()]
    if not references or any(len(fields) != 7 for fields in references):
        raise InputError(f"{arrival} is not a list of clock arrivals")
    ends = {}
    for line in readable(ends_file, "list of input endpoints").read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("max", "min"):
            raise InputError(f"{ends_file}: unparsed line '{line}'")
        ends[(fields[0], fields[1])] = fields[2]

    # The top reads the mode's own constraints, but without the helper that
    # would look for registers behind the budgets.
    text = args.sdc.read_text()
    text, count = re.subn(r"^\s*source\s+\S*/sdc\.tcl\s*$", "", text, flags=re.M)
    if count != 1:
        raise InputError(f"{args.sdc} sources the budget helper {count} times, and the check reads one")
    top_sdc = work / f"top_{corner}.sdc"
    top_sdc.write_text(text)
    top_netlist = work / f"top_{corner}.v"
    top_name = write_top(top_netlist, cell, ports)

    table = work / f"model_{corner}.tsv"
    environment.update(VIEWS_STEP="top", VIEWS_OUT=str(table), VIEWS_LIB=str(lib_path),
                       VIEWS_TOP=str(top_netlist), VIEWS_TOP_NAME=top_name,
                       VIEWS_ARRIVAL=str(arrival), VIEWS_SDC=str(top_sdc))
    log_text = run(shlex.split(args.sta) + ["flow/check_views.tcl"], environment, work / f"top_{corner}.log")
    warnings = [line for line in log_text.splitlines()
                if line.startswith("Warning") and "can not be propagated" not in line]
    if warnings:
        raise InputError(f"the model's top warns: {warnings[0]}")

    slacks = {}
    for line in readable(table, "model slack table").read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            raise InputError(f"{table}: unparsed line '{line}'")
        for side, value in (("max", fields[2]), ("min", fields[3])):
            try:
                number = float(value)
            except ValueError:
                continue
            if abs(number) < 1e6:
                slacks[(fields[0], side)] = number
    periods = [float(fields[1]) for fields in references]
    return cell, bits(ports), slacks, min(periods), references, ends


def check_timing(results, args, corner, lib_path, work, design, def_bits):
    corner_name = signoff_corner(args.signoff, corner, args.def_file)
    budgeted, signoff, endpoints = signoff_slacks(args.signoff, corner_name)
    cell, lib_bits, model, period, references, ends = model_slacks(args, corner, lib_path, work)

    problems = []
    if cell != design:
        problems.append(f"cell {cell}, design {design}")
    for name in sorted(set(def_bits) | set(lib_bits)):
        if def_bits.get(name) != lib_bits.get(name):
            problems.append(f"{name} {lib_bits.get(name, 'missing')} in the model, "
                            f"{def_bits.get(name, 'missing')} in the DEF")
    results.report(f"lib_pins_{corner}", not problems,
                   f"{len(lib_bits)} ports of {cell} as in the DEF", problems)

    below = above = TOLERANCE_SHARE * period
    if args.bounds:
        below, above = args.bounds

    # Sign-off lists the worst path of each endpoint alone. Where another start
    # is worse at the endpoint of an input's own worst path, sign-off has no
    # figure for that path, and its figure for the input is some better path.
    # Such an input is held below its figure as usual, and above the slack
    # that sign-off lists at that endpoint, since no path to it has less.
    rows = []
    problems = []
    keys = set(signoff) | {key for key in ends if key[0] in budgeted}
    for port, side in sorted(keys):
        check = "setup" if side == "max" else "hold"
        figure = signoff.get((port, side))
        if (port, side) not in model:
            problems.append(f"{port} {check} has no path in the model")
            continue
        value = model[(port, side)]
        end = ends.get((port, side))
        listed = endpoints.get((end, side))
        if def_bits.get(port) == "input" and listed and listed[0] != port:
            bound, low, high = "endpoint", listed[1], figure
        elif figure is not None:
            bound, low, high = "figure", figure, figure
        else:
            problems.append(f"{port} {check} has a path to {end} and no sign-off slack there")
            continue
        reference = figure if figure is not None else low
        rows.append((port, side, def_bits.get(port, "missing"), bound, reference, low,
                     high if high is not None else float("nan"), value, value - reference))
        if high is not None and value > high + above:
            problems.append(f"{port} {check} {value:.3f} ns in the model, {high:.3f} ns at sign-off")
        elif bound == "figure" and value < low - below:
            problems.append(f"{port} {check} {value:.3f} ns in the model, {low:.3f} ns at sign-off")
        elif value < low - below:
            problems.append(f"{port} {check} {value:.3f} ns in the model, below the {low:.3f} ns "
                            f"that sign-off gives at {end}")
    with open(work / f"compare_{corner}.tsv", "w") as stream:
        stream.write("port\tside\tdirection\tbound\tsignoff_ns\tlow_ns\thigh_ns\tmodel_ns\tdifference_ns\n")
        for row in rows:
            stream.write("%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%+.4f\n" % row)

    for side, check in (("max", "setup"), ("min", "hold")):
        compared = [row for row in rows if row[1] == side]
        if not compared:
            problems.append(f"no {check} slack compared")
            continue
        for direction in ("input", "output"):
            both = [row for row in compared if row[2] == direction and row[3] == "figure"]
            if not both:
                problems.append(f"no {check} slack of an {direction} compared")
                continue
            low = min(both, key=lambda row: row[8])
            high = max(both, key=lambda row: row[8])
            print(f"     {corner} {check:<5} {direction}s {len(both):3} against their figure, "
                  f"{low[8]:+.3f} ns at {low[0]} to {high[8]:+.3f} ns at {high[0]}")
        bounded = [row for row in compared if row[3] == "endpoint"]
        if bounded:
            least = min(bounded, key=lambda row: row[7] - row[5])
            print(f"     {corner} {check:<5} inputs  {len(bounded):3} held above another start's slack "
                  f"at their worst endpoint, least {least[7] - least[5]:+.3f} ns at {least[0]} "
                  f"({', '.join(row[0] for row in bounded[:4])}{', ...' if len(bounded) > 4 else ''})")
        unread = [port for port in sorted(budgeted) if (port, side) not in model and (port, side) not in keys]
        print(f"     {corner} {check:<5} {len(unread)} budgeted ports without a path in the layout or the model")
    for clock, clock_period, source_early, source_late, early, late, pin in references:
        print(f"     {corner} {clock} reference {pin} at {float(early):.3f} to {float(late):.3f} ns")
    if below == above:
        within = f"within {below:.3f} ns of sign-off's {corner_name} in mode func, both ways"
    else:
        within = f"within {below:.3f} ns below and {above:.3f} ns above sign-off's {corner_name} in mode func"
    results.report(f"timing_{corner}", not problems, f"port slacks {within}", problems)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off views to the routed layout.")
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--slow", required=True, type=Path, help="model at the slow corner")
    parser.add_argument("--fast", required=True, type=Path, help="model at the fast corner")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--slow-spef", required=True, type=Path, help="parasitics of the slow corner")
    parser.add_argument("--fast-spef", required=True, type=Path, help="parasitics of the fast corner")
    parser.add_argument("--sdc", required=True, type=Path, help="constraints of mode func")
    parser.add_argument("--signoff", required=True, type=Path, help="output folder of a sign-off run")
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--bounds", nargs=2, type=float, metavar=("BELOW", "ABOVE"),
                        help="bounds in ns below and above sign-off's slack, in place of the share of the period")
    args = parser.parse_args()
    if args.bounds and not all(0 < bound < 1 for bound in args.bounds):
        parser.error(f"--bounds {args.bounds[0]} {args.bounds[1]} ns are not both between 0 and 1 ns")

    results = Results()
    try:
        for path, what in ((args.lef, "LEF"), (args.slow, "slow model"), (args.fast, "fast model"),
                           (args.def_file, "DEF"), (args.slow_spef, "slow SPEF"), (args.fast_spef, "fast SPEF"),
                           (args.sdc, "constraints")):
            readable(path, what)
        args.work.mkdir(parents=True, exist_ok=True)
        for pattern in ("arrival_*", "ends_*", "top_*", "model_*", "compare_*"):
            for stale in args.work.glob(pattern):
                stale.unlink()

        for corner in CORNER_PREFIXES:
            signoff_slacks(args.signoff, signoff_corner(args.signoff, corner, args.def_file))

        design, def_units, die, def_pins = read_def(args.def_file)
        check_lef(results, args.lef, def_units, die, def_pins)

        models = (("slow", args.slow), ("fast", args.fast))
        for corner, lib_path in models:
            model_ports(lib_path)
        def_bits = {name: pin["direction"].lower() for name, pin in def_pins.items() if pin["use"] == "SIGNAL"}
        for corner, lib_path in models:
            check_timing(results, args, corner, lib_path, args.work, design, def_bits)
    except InputError as error:
        print(f"ERROR inputs {error}")
        print("views check: could not run")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("ERROR crash   the check stopped on an error of its own")
        print("views check: could not run")
        sys.exit(2)

    if results.failed:
        print(f"views check: {results.failed} failed")
        sys.exit(1)
    print("views check: all passed")


if __name__ == "__main__":
    main()
