#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# path_report.py   Tables of the worst tree and broadcast paths
# ------------------------------------------------------------------------------

import argparse
import json
import re
import sys
import textwrap
from itertools import zip_longest
from pathlib import Path

NS = 1e9
UM = 1e6
PATHS_PER_GROUP = 10
CORNERS = ("slow", "fast")

GROUPS = {
    "tree": "Reduction tree",
    "reads": "E0 and E1 reads",
    "data": "Data broadcast",
    "control": "Control broadcast",
}

GROUP_NAMES = {
    "tree": "reduction tree",
    "reads": "E0 and E1 read",
    "data": "data broadcast",
    "control": "control broadcast",
}

GROUP_SCOPES = {
    "tree": "the lane product registers, the quadrant and root sums, the E0 and E1 read "
            "registers and the sample word of capture, into the quadrant sum, partial sum "
            "and error registers",
    "reads": "the E0 and E1 macros into their read registers",
    "data": "the E0 and E1 read registers and the error registers of the broadcast, "
            "into the next broadcast stage or the lanes",
    "control": "the lane control register of the sequencer and the control registers of "
               "the broadcast, into the next broadcast stage or the lanes",
}

ORDINALS = ["first", "second", "third", "fourth"]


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
    "clock": re.compile(r"clock (\S+) (\d+(?:\.\d+)?)$"),
    "group": re.compile(r"group (\w+) (\d+) (\d+) (\d+) (\S+)$"),
    "from": re.compile(r"from (\w+) (.+)$"),
    "to": re.compile(r"to (\w+) (.+)$"),
    "unannotated": re.compile(r"unannotated (\d+)$"),
    "seconds": re.compile(r"seconds (\d+)$"),
}

REPEATED = ("clock", "group", "from", "to")


def read_summary(path):
    summary = {"clocks": {}, "groups": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key = line.split(" ", 1)[0]
        match = SUMMARY_LINES.get(key, re.compile(r"(?!)")).match(line)
        if not match:
            raise ReportError(f"{path}:{number}: cannot parse '{line}'")
        if key == "clock":
            summary["clocks"][match.group(1)] = float(match.group(2))
        elif key == "group":
            group, launch, capture, count, file = match.groups()
            summary["groups"][group] = {
                "launch_cells": int(launch),
                "capture_cells": int(capture),
                "count": int(count),
                "file": path.parent / file,
            }
        elif key in ("from", "to"):
            group, patterns = match.groups()
            if group not in summary["groups"]:
                raise ReportError(f"{path}:{number}: patterns of unknown group {group}")
            summary["groups"][group][key] = patterns.split()
        else:
            summary[key] = match.groups() if key == "parasitics" else match.group(1)

    missing = [key for key in SUMMARY_LINES if key not in REPEATED and key not in summary]
    if missing:
        raise ReportError(f"{path}: no line for {', '.join(missing)}")
    if list(summary["groups"]) != list(GROUPS):
        raise ReportError(f"{path}: groups {', '.join(summary['groups']) or 'none'}, "
                          f"where {', '.join(GROUPS)} are expected")
    for group, entry in summary["groups"].items():
        if entry["count"] == 0 or "from" not in entry or "to" not in entry:
            raise ReportError(f"{path}: group {group} has no path or no patterns")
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

def place_of(point):
    return (point["x"] * UM, point["y"] * UM)


def path_figures(check, source):
    try:
        launch_pin = check["source_clock_path"][-1]
        capture_pin = check["target_clock_path"][-1]
        data = check["source_path"]
        figures = {
            "start": check["startpoint"],
            "end": check["endpoint"],
            "clock": check["target_clock"],
            "slack": check["slack"] * NS,
            "arrival": check["data_arrival_time"] * NS,
            "launch": launch_pin["arrival"] * NS,
            "skew": (capture_pin["arrival"] - launch_pin["arrival"]) * NS,
            "launch_cell": data[0]["cell"],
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
        launch_delay = (data[0]["arrival"] - launch_pin["arrival"]) * NS
        start_at = place_of(data[0])
        end_at = place_of(data[-1])
    except (KeyError, IndexError, TypeError) as error:
        raise ReportError(f"{source}: cannot parse a path ({error!r})")

    wire_delay = sum(step for step, _, _ in wires)
    if abs(figures["launch"] + cells + wire_delay - figures["arrival"]) > 0.002:
        raise ReportError(f"{source}: delays to {figures['end']} do not add up to its arrival")
    if not wires:
        raise ReportError(f"{source}: {figures['end']} has no wire on its data path")

    figures.update({
        "cells": cells,
        "wires": wire_delay,
        "stages": stages,
        "launch_delay": launch_delay,
        "span": abs(start_at[0] - end_at[0]) + abs(start_at[1] - end_at[1]),
        "wire_list": wires,
    })
    return figures


def add_wire_load(path, caps, source):
    driven = {load.get("net") for _, _, load in path["wire_list"]}
    for net in driven:
        if net not in caps:
            raise ReportError(f"{source}: no capacitance for net {net}")
    pin_cap = sum(caps[net][0] for net in driven)
    wire_cap = sum(caps[net][1] for net in driven)
    path["wire_load"] = wire_cap / (wire_cap + pin_cap)


def group_paths(entry):
    source = entry["file"]
    paths = [path_figures(check, source) for check in read_checks(source, entry["count"])]
    ends = [path["end"] for path in paths]
    if len(set(ends)) != len(ends):
        raise ReportError(f"{source}: an endpoint has more than one path")
    paths.sort(key=lambda path: (path["slack"], path["end"]))
    return paths


def worst_wire(paths, nets, source):
    delay, driver, load, path = max(
        ((step, driver, load, path) for path in paths for step, driver, load in path["wire_list"]),
        key=lambda wire: wire[0])
    net = load.get("net")
    if net not in nets:
        raise ReportError(f"{source}: no routed length for net {net}")
    length, pins = nets[net]
    return {
        "net": net,
        "delay": delay,
        "length": length,
        "fanout": pins - 1,
        "driver": driver.get("cell", ""),
        "driver_at": place_of(driver),
        "load_at": place_of(load),
        "path": path,
    }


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


def paragraph(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False, break_long_words=False) + [""]


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def place(point):
    return f"({point[0]:.1f}, {point[1]:.1f})"


def literal(name):
    return f"``{name}``"


def parasitics_text(summary):
    kind, source = summary["parasitics"]
    if kind == "spef":
        return f"read from {literal(source)}"
    return f"extracted with the kit's rules ({literal(Path(source).name)})"


def path_rows(paths):
    return [[index, literal(path["start"]), literal(path["end"]), f"{path['slack']:.3f}",
             f"{path['arrival']:.3f}", f"{path['launch']:.3f}", f"{path['cells']:.3f}",
             f"{path['wires']:.3f}", path["stages"], f"{path['skew']:+.3f}", f"{path['span']:.0f}",
             f"{100 * path['wire_load']:.0f}%"]
            for index, path in enumerate(paths, 1)]


PATH_HEADERS = ["No.", "Startpoint", "Endpoint", "Slack", "Arrival", "Clock", "Cells", "Wires",
                "Stages", "Skew", "Span", "Wire load"]


def glob_match(pattern, name):
    regex = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                    for char in pattern)
    return re.fullmatch(regex, name) is not None


def capture_rows(paths, patterns):
    members = {pattern: [] for pattern in patterns}
    for path in paths:
        instance = path["end"].rsplit("/", 1)[0]
        for pattern in patterns:
            if glob_match(pattern, instance):
                members[pattern].append(path)
                break

    rows = []
    for pattern, found in members.items():
        if not found:
            rows.append([literal(pattern), 0, "", "", "", ""])
            continue
        worst = found[0]
        rows.append([literal(pattern), len(found), f"{worst['slack']:.3f}", literal(worst["start"]),
                     f"{worst['span']:.0f}", f"{worst['wires']:.3f}"])
    return rows


def group_section(number, group, entry, paths, wire):
    lines = heading(f"{number} {GROUPS[group]}", "=")
    shown = paths[:PATHS_PER_GROUP]
    lines += paragraph(
        f"The group holds the paths from {GROUP_SCOPES[group]}. Its {len(shown)} worst setup "
        f"paths, each to a different endpoint, are listed below, with times in ns and spans "
        f"in um.")
    lines += table(PATH_HEADERS, path_rows(shown)) + [""]

    lines += paragraph("The worst path into each set of capture instances of the group is "
                       "listed below.")
    lines += table(["Captured at", "Endpoints", "Slack", "Startpoint", "Span", "Wires"],
                   capture_rows(paths, entry["to"])) + [""]

    lines += paragraph(
        f"The largest wire delay of the group is {wire['delay']:.3f} ns, on net "
        f"{literal(wire['net'])}, which is routed over {wire['length']:.0f} um from "
        f"{wire['driver']} at {place(wire['driver_at'])} to {count(wire['fanout'], 'load')}. The load on "
        f"the path lies at {place(wire['load_at'])}, and the path ends at "
        f"{literal(wire['path']['end'])} with {wire['path']['slack']:+.3f} ns of slack.")
    return lines


def limit_paragraph(group, paths, wire, hold, period, rank):
    worst = paths[0]
    data = worst["cells"] + worst["wires"]
    wire_share = 100 * worst["wires"] / data
    wire_load = 100 * worst["wire_load"]
    limit_period = period - worst["slack"]
    if worst["stages"] == 1:
        cells = "Its one cell takes"
    else:
        cells = f"Its {worst['stages']} cells take"
    sentences = [
        f"In the {GROUP_NAMES[group]} group the worst path runs from {literal(worst['start'])} "
        f"to {literal(worst['end'])}, {worst['span']:.0f} um apart, with "
        f"{worst['slack']:+.3f} ns of slack.",
        f"{cells} {worst['cells']:.3f} ns, of which {worst['launch_delay']:.3f} ns is the "
        f"clock-to-output of {worst['launch_cell']}, and its wires take {worst['wires']:.3f} ns "
        f"({wire_share:.1f}% of the data path).",
    ]
    if worst["skew"] <= -0.05:
        sentences.append(f"The capture clock arrives {-worst['skew']:.3f} ns before the launch "
                         f"clock, which the path loses.")
    elif worst["skew"] >= 0.05:
        sentences.append(f"The capture clock arrives {worst['skew']:.3f} ns after the launch "
                         f"clock, which the path gains.")
    else:
        sentences.append(f"Its clocks arrive within {1000 * abs(worst['skew']):.0f} ps of each "
                         f"other.")

    if worst["launch_delay"] > 0.5 * data:
        limit = f"the clock-to-output of {worst['launch_cell']}"
        sentences.append("That clock-to-output limits the group, and neither the placement nor "
                         "the logic after it can shorten it.")
    elif wire_share >= 20:
        limit = "the wire delay of this path"
        sentences.append("Wire limits the group, so shorter routes or stronger drivers gain most.")
    elif wire_load >= 50:
        limit = f"the delay of its {worst['stages']} cells"
        sentences.append(f"Cell delay limits the group, but wire makes up {wire_load:.0f}% of the "
                         f"capacitance that these cells drive, so a tighter placement would "
                         f"shorten the cells too.")
    else:
        limit = f"the delay of its {worst['stages']} cells"
        sentences.append(f"Cell delay limits the group. Wire makes up {wire_load:.0f}% of the "
                         f"capacitance that these cells drive, so most of their delay would "
                         f"remain after a tighter placement.")

    sentences.append(
        f"With the delays as they are, a faster speed grade would first meet {limit} on this "
        f"path, at a period of {limit_period:.3f} ns ({1000 / limit_period:.0f} MHz). Of the "
        f"four groups this one is the {ORDINALS[rank]} to reach its limit.")
    sentences.append(
        f"The largest wire delay of the group, {wire['delay']:.3f} ns over "
        f"{wire['length']:.0f} um, is {100 * wire['delay'] / period:.2f}% of the period.")
    sentences.append(
        f"At the fast corner the worst hold path, {literal(hold['start'])} to "
        f"{literal(hold['end'])}, has {hold['slack']:+.3f} ns of slack.")
    return paragraph(" ".join(sentences))


def write_report(summaries, groups, run, commit, output):
    slow = summaries["slow"]
    fast = summaries["fast"]
    if slow["def"] != fast["def"]:
        raise ReportError(f"the corners were timed on {slow['def']} and {fast['def']}")

    lines = [
        ".. " + "-" * 76,
        f".. {output.name}   Generated: worst tree and broadcast paths after routing",
        ".. " + "-" * 76,
        ".. Generated by make paths (flow/path_report.tcl, flow/path_report.py)",
        f".. from {slow['def']} of run {run} at commit {commit}.",
        ".. Edits are lost when the report is generated again.",
        "",
    ]
    title = "Post-Route Reduction Tree and Broadcast Paths"
    lines += ["=" * len(title), title, "=" * len(title), ""]

    lines += heading("1 Run", "=")
    lines += paragraph(
        "The worst paths of the reduction tree, of the reads of E0 and E1 into it and of the "
        "data and control broadcast were timed on the routed layout of the run below, setup "
        "at the slow corner and hold at the fast corner, each corner in a session of its own.")
    lines += table(
        ["Item", "Value"],
        [["Run", run],
         ["Layout", literal(slow["def"])],
         ["Commit", commit],
         ["Generator", "``make paths``, ``flow/path_report.tcl``, ``flow/path_report.py``"],
         ["Mode", slow["mode"]],
         ["Clocks", ", ".join(f"{name} {period:.3f} ns" for name, period in slow["clocks"].items())],
         ["Setup", f"{slow['corner']} corner, parasitics {parasitics_text(slow)}"],
         ["Hold", f"{fast['corner']} corner, parasitics {parasitics_text(fast)}"],
         ["Drivers without parasitics",
          f"{slow['unannotated']} (slow), {fast['unannotated']} (fast), none with a load"],
         ["Run time", f"{slow['seconds']} s (slow), {fast['seconds']} s (fast)"]])
    lines += [""]

    if "extracted" in (slow["parasitics"][0], fast["parasitics"][0]):
        lines += paragraph(
            "The kit's extraction rules hold one set of values, so the extracted parasitics "
            "are the same at both corners, while sign-off extracts the slow corner with "
            "maximum and the fast corner with minimum RC.")

    lines += paragraph(
        "A group is found by the names of the RTL's registers that launch and capture its "
        "paths. Only registers, clock gates and macros among the instances that match are "
        "kept. The patterns of each group and the number of instances found are listed below.")
    rows = []
    for group, (paths, _, _) in groups.items():
        entry = slow["groups"][group]
        patterns = list(zip_longest(entry["from"], entry["to"], fillvalue=""))
        for index, (launch, capture) in enumerate(patterns):
            first = index == 0
            rows.append([GROUPS[group] if first else "", literal(launch) if launch else "",
                         literal(capture) if capture else "",
                         entry["launch_cells"] if first else "",
                         entry["capture_cells"] if first else "", len(paths) if first else ""])
    lines += table(["Group", "Launched at", "Captured at", "Launch", "Capture", "Endpoints"], rows)
    lines += [""]

    lines += paragraph(
        "Endpoints counts the capture pins that a group's launch instances reach, and the "
        "worst setup path to each of them was timed. Scan data and scan enable pins are left "
        "out, because they carry nothing while scan_en is held low. The sample is not sent to "
        "the lanes. Capture's sample word register feeds only the error stage at the root, so "
        "its path is part of the reduction tree group.")
    lines += paragraph(
        "Delays include the 5% derates of the constraints. The arrival is the launch clock latency (Clock) plus the delays of the "
        "cells and of the wires on the data path. Cells include the clock-to-output of the "
        "launching register or macro, and Stages counts the cells, that one included. Skew is "
        "the capture clock latency less the launch clock latency, so a negative skew shortens "
        "the path's cycle. The slack also holds the clock reconvergence credit, which the skew "
        "does not. A wire's delay is only its own RC delay, and the time that a cell takes to "
        "charge the wire is part of the cell's delay. Wire load is the share of wire in the "
        "capacitance that the cells of the path drive. Span is the Manhattan distance between "
        "the launching output pin and the capturing input pin. A group's largest wire delay is "
        "searched over the worst path to each of its endpoints.")

    number = 2
    for group, (paths, wire, _) in groups.items():
        lines += group_section(number, group, slow["groups"][group], paths, wire)
        number += 1

    lines += heading(f"{number} Hold", "=")
    lines += paragraph("The worst hold path of each group at the fast corner is listed below, "
                       "with times in ns and spans in um.")
    lines += table(
        ["Group", "Startpoint", "Endpoint", "Slack", "Cells", "Wires", "Stages", "Skew", "Span"],
        [[GROUPS[group], literal(hold["start"]), literal(hold["end"]), f"{hold['slack']:.3f}",
          f"{hold['cells']:.3f}", f"{hold['wires']:.3f}", hold["stages"], f"{hold['skew']:+.3f}",
          f"{hold['span']:.0f}"]
         for group, (_, _, hold) in groups.items()])
    lines += [""]
    number += 1

    lines += heading(f"{number} Limits", "=")
    ranked = sorted(groups, key=lambda group: groups[group][0][0]["slack"])
    for group, (paths, wire, hold) in groups.items():
        clock = paths[0]["clock"]
        if clock not in slow["clocks"]:
            raise ReportError(f"no period for clock {clock}")
        lines += limit_paragraph(group, paths, wire, hold, slow["clocks"][clock],
                                 ranked.index(group))

    staged = output.with_name(output.name + ".new")
    staged.write_text("\n".join(lines).rstrip() + "\n")
    staged.replace(output)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    try:
        if not re.fullmatch(r"\S+", args.commit):
            raise ReportError("no commit given")
        if not re.fullmatch(r"\S+", args.run):
            raise ReportError("no run given")
        summaries = {corner: read_summary(args.dir / corner / "summary.txt") for corner in CORNERS}
        for corner, summary in summaries.items():
            if summary["corner"] != corner:
                raise ReportError(f"{args.dir / corner}: timed at corner {summary['corner']}")
        for group in GROUPS:
            setup = summaries["slow"]["groups"][group]
            hold = summaries["fast"]["groups"][group]
            if (setup["from"], setup["to"]) != (hold["from"], hold["to"]):
                raise ReportError(f"group {group} has other patterns at the fast corner")
        nets = read_nets(args.dir / "slow" / "nets.txt")
        caps = read_caps(args.dir / "slow" / "caps.txt")

        groups = {}
        for group in GROUPS:
            setup = summaries["slow"]["groups"][group]
            paths = group_paths(setup)
            for path in paths[:PATHS_PER_GROUP]:
                add_wire_load(path, caps, setup["file"])
            wire = worst_wire(paths, nets, setup["file"])
            hold = group_paths(summaries["fast"]["groups"][group])[0]
            groups[group] = (paths, wire, hold)
        write_report(summaries, groups, args.run, args.commit, args.output)
    except (ReportError, OSError) as error:
        print(f"path_report: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
