#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# path_report.py   Tables of the worst tree and broadcast paths
# ------------------------------------------------------------------------------

import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

NS = 1e9
UM = 1e6
PATHS_PER_GROUP = 10

GROUP_TITLES = {
    "tree": "Reduction tree",
    "broadcast": "Broadcast",
}

UNIT_NAMES = {
    "u_lanes": "lanes",
    "u_tree": "tree",
    "u_broadcast": "broadcast",
    "u_update": "update",
    "u_sequencer": "sequencer",
    "u_capture": "capture",
    "u_regs": "registers",
    "u_pass": "pass-through",
    "u_err0": "E0",
    "u_err1": "E1",
    "u_smp0": "S0",
    "u_smp1": "S1",
    "u_dec0": "D0",
    "u_dec1": "D1",
    "u_tap": "T",
}


class ReportError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

SUMMARY_LINES = {
    "def": re.compile(r"def (\S+)$"),
    "parasitics": re.compile(r"parasitics (spef|extracted) (\S+)$"),
    "corner": re.compile(r"corner (\S+)$"),
    "mode": re.compile(r"mode (\S+)$"),
    "group": re.compile(r"group (\w+) (\w+) (from|to) (\d+) (\S+)$"),
    "unannotated": re.compile(r"unannotated (\d+)$"),
    "seconds": re.compile(r"seconds (\d+)$"),
}


def read_summary(path):
    summary = {"groups": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key = line.split(" ", 1)[0]
        match = SUMMARY_LINES.get(key, re.compile(r"(?!)")).match(line)
        if not match:
            raise ReportError(f"{path}:{number}: cannot parse '{line}'")
        if key == "group":
            group, unit, side, count, file = match.groups()
            entry = summary["groups"].setdefault(group, {"unit": unit, "sides": []})
            entry["sides"].append((side, int(count), path.parent / file))
        else:
            summary[key] = match.groups() if key == "parasitics" else match.group(1)

    missing = [key for key in SUMMARY_LINES if key != "group" and key not in summary]
    if missing or not summary["groups"]:
        raise ReportError(f"{path}: no line for {', '.join(missing) or 'group'}")
    return summary


def read_nets(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["tool", "net", "total_wl", "#pins"]:
        raise ReportError(f"{path}:1: not a wire length report")

    nets = {}
    pattern = re.compile(r"drt: (\S+) (\d+(?:\.\d+)?) (\d+)$")
    for number, line in enumerate(lines[1:], 2):
        match = pattern.match(line.strip())
        if not match:
            raise ReportError(f"{path}:{number}: cannot parse '{line}'")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        nets[name] = (float(match.group(2)), int(match.group(3)))
    return nets


def read_caps(path):
    caps = {}
    pattern = re.compile(r"(\S+) (\d+\.\d+) (\d+\.\d+)$")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = pattern.match(line)
        if not match:
            raise ReportError(f"{path}:{number}: cannot parse '{line}'")
        caps[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return caps


def read_checks(path, count):
    try:
        checks = json.loads(path.read_text())["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{path}: cannot parse the path report ({error})")
    if len(checks) != count:
        raise ReportError(f"{path}: {len(checks)} paths where the summary has {count}")
    return checks


# ------------------------------------------------------------------------------
# Figures of one path
# ------------------------------------------------------------------------------

def unit_of(pin):
    prefix = re.split(r"[./]", pin, maxsplit=1)[0]
    return UNIT_NAMES.get(prefix, prefix)


def place_of(point):
    return (point["x"] * UM, point["y"] * UM)


def path_figures(check, nets, caps, source):
    try:
        launch_pin = check["source_clock_path"][-1]
        capture_pin = check["target_clock_path"][-1]
        data = check["source_path"]
        figures = {
            "start": check["startpoint"],
            "end": check["endpoint"],
            "slack": check["slack"] * NS,
            "arrival": check["data_arrival_time"] * NS,
            "launch": launch_pin["arrival"] * NS,
            "skew": (capture_pin["arrival"] - launch_pin["arrival"]) * NS,
        }
        if data[0]["instance"] != launch_pin["instance"]:
            raise ReportError(f"{source}: {figures['end']} has no launching register")

        cells = 0.0
        stages = 0
        wires = []
        previous = launch_pin
        for point in data:
            step = (point["arrival"] - previous["arrival"]) * NS
            if point["instance"] == previous["instance"]:
                cells += step
                stages += 1
            else:
                wires.append((step, previous, point))
            previous = point
    except (KeyError, IndexError, TypeError) as error:
        raise ReportError(f"{source}: cannot parse a path ({error!r})")

    wire_delay = sum(step for step, _, _ in wires)
    if abs(figures["launch"] + cells + wire_delay - figures["arrival"]) > 0.002:
        raise ReportError(f"{source}: delays to {figures['end']} do not add up to its arrival")
    if not wires:
        raise ReportError(f"{source}: {figures['end']} has no wire on its data path")

    driven = {load.get("net") for _, _, load in wires}
    for net in driven:
        if net not in nets or net not in caps:
            raise ReportError(f"{source}: no length or capacitance for net {net}")
    pin_cap = sum(caps[net][0] for net in driven)
    wire_cap = sum(caps[net][1] for net in driven)

    delay, driver, load = max(wires, key=lambda wire: (nets[wire[2]["net"]][0], wire[0]))
    length, pins = nets[load["net"]]
    figures.update({
        "units": f"{unit_of(figures['start'])} to {unit_of(figures['end'])}",
        "cells": cells,
        "wires": wire_delay,
        "stages": stages,
        "pin_cap": pin_cap,
        "wire_cap": wire_cap,
        "wire_net": load["net"],
        "wire_driver": driver.get("cell", ""),
        "wire_delay": delay,
        "wire_length": length,
        "wire_fanout": pins - 1,
        "wire_pin_cap": caps[load["net"]][0],
        "wire_wire_cap": caps[load["net"]][1],
        "driver_at": place_of(driver),
        "load_at": place_of(load),
    })
    return figures


def worst_paths(entry, nets, caps):
    worst = {}
    for side, count, file in entry["sides"]:
        if count == 0:
            continue
        for check in read_checks(file, count):
            figures = path_figures(check, nets, caps, file)
            known = worst.get(figures["end"])
            if known is None or figures["slack"] < known["slack"]:
                worst[figures["end"]] = figures

    ranked = sorted(worst.values(), key=lambda figures: (figures["slack"], figures["end"]))
    if not ranked:
        raise ReportError(f"no setup path starts or ends in {entry['unit']}")
    return ranked[:PATHS_PER_GROUP]


# ------------------------------------------------------------------------------
# reStructuredText
# ------------------------------------------------------------------------------

def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def place(point):
    return f"({point[0]:.1f}, {point[1]:.1f})"


def percent(part, whole, digits=0):
    return f"{100 * part / whole:.{digits}f}%"


def group_section(number, group, entry, paths):
    lines = heading(f"{number} {GROUP_TITLES.get(group, group)}", "=")
    introduction = (
        f"The {len(paths)} worst paths that start or end in ``{entry['unit']}``, each to a "
        f"different endpoint, are listed below. Times are in ns."
    )
    lines += textwrap.wrap(introduction, 78) + [""]
    lines += table(
        ["No.", "Startpoint", "Endpoint", "Units", "Slack", "Arrival", "Clock",
         "Cells", "Wires", "Stages", "Skew", "Wire load"],
        [[index, f"``{path['start']}``", f"``{path['end']}``", path["units"],
          f"{path['slack']:.3f}", f"{path['arrival']:.3f}", f"{path['launch']:.3f}",
          f"{path['cells']:.3f}", f"{path['wires']:.3f}", path["stages"], f"{path['skew']:+.3f}",
          percent(path["wire_cap"], path["wire_cap"] + path["pin_cap"])]
         for index, path in enumerate(paths, 1)])
    lines += [
        "",
        "The longest wire of each path, by the routed length of its net, is listed",
        "below. Positions are in um from the die's south-west corner, and the",
        "capacitances are those of the whole net.",
        "",
    ]
    lines += table(
        ["No.", "Net", "Driver", "Length (um)", "Fanout", "Wire (fF)", "Pins (fF)",
         "Delay (ns)", "Driver at", "Load at"],
        [[index, f"``{path['wire_net']}``", path["wire_driver"], f"{path['wire_length']:.0f}",
          path["wire_fanout"], f"{path['wire_wire_cap']:.1f}", f"{path['wire_pin_cap']:.1f}",
          f"{path['wire_delay']:.3f}", place(path["driver_at"]), place(path["load_at"])]
         for index, path in enumerate(paths, 1)])

    cells = sum(path["cells"] for path in paths)
    wires = sum(path["wires"] for path in paths)
    wire_cap = sum(path["wire_cap"] for path in paths)
    pin_cap = sum(path["pin_cap"] for path in paths)
    longest = max(paths, key=lambda path: path["wire_length"])
    reading = (
        f"Over these paths the cells take {percent(cells, cells + wires, 1)} of the delay after "
        f"the launch clock and the wires {percent(wires, cells + wires, 1)}, while wire makes up "
        f"{percent(wire_cap, wire_cap + pin_cap)} of the capacitance that the cells drive. "
        f"The longest wire, ``{longest['wire_net']}`` on path {paths.index(longest) + 1}, "
        f"is routed over {longest['wire_length']:.0f} um to {longest['wire_fanout']} loads "
        f"and is driven by {longest['wire_driver']} at {place(longest['driver_at'])} um."
    )
    lines += [""] + textwrap.wrap(reading, 78) + [""]
    return lines


def write_report(summary, groups, commit, output):
    kind, source = summary["parasitics"]
    if kind == "spef":
        parasitics = f"read from ``{source}``"
    else:
        parasitics = f"extracted from the DEF with the kit's OpenRCX rules (``{Path(source).name}``)"

    lines = [
        ".. " + "-" * 76,
        f".. {output.name}   Generated: worst tree and broadcast paths after routing",
        ".. " + "-" * 76,
        f".. Generated by flow/path_report.py from {summary['def']} at commit {commit}.",
        ".. Edits are lost when the report is generated again.",
        "",
    ]
    title = "Post-Route Reduction Tree and Broadcast Paths"
    lines += ["=" * len(title), title, "=" * len(title), ""]

    lines += heading("1 Run", "=")
    lines += [
        "The worst setup paths of the reduction tree and of the broadcast were timed",
        "on the routed layout and are listed in the sections that follow. The run is",
        "described below.",
        "",
    ]
    lines += table(
        ["Item", "Value"],
        [["Layout", f"``{summary['def']}``"],
         ["Commit", commit],
         ["Mode, corner", f"{summary['mode']}, {summary['corner']} (setup)"],
         ["Parasitics", parasitics],
         ["Drivers without parasitics", f"{summary['unannotated']}, none with a load"],
         ["Run time", f"{summary['seconds']} s"]])
    membership = (
        "A path belongs to a group when it starts or ends at a register of that unit. "
        "The unit's logic between registers lost its hierarchy in synthesis, but every "
        "path through it starts or ends at one of its registers. Endpoints at scan data "
        "pins and the bounded scan and reset port paths are left out. Each path is the "
        "worst one to its endpoint."
    )
    figures = (
        "Delays include the 5% late derate. The arrival is the launch clock latency "
        "(Clock) plus the delays of the cells and of the wires on the data path. Cells "
        "include the clock-to-output of the launching register or macro, and Stages "
        "counts the cells, that one included. Skew is the capture clock latency less the "
        "launch clock latency, so a negative skew shortens the path's cycle. The slack "
        "also holds the clock reconvergence credit, which the skew does not. A wire's "
        "delay is only its own RC delay, and the time that a cell takes to charge the "
        "wire is part of the cell's delay. Wire load is the share of wire in the "
        "capacitance that the cells of the path drive."
    )
    for paragraph in (membership, figures):
        lines += [""] + textwrap.wrap(paragraph, 78)
    lines += [""]

    for number, (group, (entry, paths)) in enumerate(groups.items(), 2):
        lines += group_section(number, group, entry, paths)

    staged = output.with_name(output.name + ".new")
    staged.write_text("\n".join(lines).rstrip() + "\n")
    staged.replace(output)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    try:
        if not re.fullmatch(r"\S+", args.commit):
            raise ReportError("no commit given")
        summary = read_summary(args.dir / "summary.txt")
        nets = read_nets(args.dir / "nets.txt")
        caps = read_caps(args.dir / "caps.txt")
        groups = {}
        for group, entry in summary["groups"].items():
            groups[group] = (entry, worst_paths(entry, nets, caps))
        write_report(summary, groups, args.commit, args.output)
    except (ReportError, OSError) as error:
        print(f"path_report: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
