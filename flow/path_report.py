#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# path_report.py   Tables of the worst paths by group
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

# Each group has its title, its name in a sentence and the paths that it holds.
# The set "tree" is the report of releases 1.0 and 1.1, and "all" that of the
# 133 MHz grade.
BROADCAST_GROUPS = {
    "data": ("Data broadcast", "data broadcast",
             "the E0 and E1 read registers and the error registers of the broadcast, "
             "into the next broadcast stage or the lanes"),
    "control": ("Control broadcast", "control broadcast",
                "the lane control register of the sequencer and the control registers of "
                "the broadcast, into the next broadcast stage or the lanes"),
}

READ_GROUP = ("E0 and E1 reads", "E0 and E1 read", "the E0 and E1 macros into their read registers")

GROUP_SETS = {
    "tree": {
        "tree": ("Reduction tree", "reduction tree",
                 "the lane product registers, the quadrant and root sums, the E0 and E1 read "
                 "registers and the sample word of capture, into the quadrant sum, partial sum "
                 "and error registers"),
        "reads": READ_GROUP,
        **BROADCAST_GROUPS,
    },
    "all": {
        "quadrant": ("Lane products to quadrant sums", "quadrant sum",
                     "the lane product registers into the quadrant sum registers"),
        "root": ("Quadrant sums to root", "root",
                 "the quadrant sum registers into the root sum register"),
        "old_sum": ("E0 and E1 reads to root", "old partial sum",
                    "the E0 and E1 read registers, through the old partial sum, into the root "
                    "sum register"),
        "error": ("Error stage", "error stage",
                  "the root sum register and the sample word of capture into the error register"),
        "reads": READ_GROUP,
        "read_port": ("E0 and E1 read-port inputs", "read-port input",
                      "any register into the read-port inputs (A pins) of the E0 and E1 macros"),
        "samples": ("Sample reads", "sample read",
                    "the S0 and S1 macros into the s0_q and s1_q registers of capture"),
        **BROADCAST_GROUPS,
        "gates": ("Clock gate enables", "clock gate enable",
                  "any register or port into the GATE pins of the sg13g2_slgcp_1 clock gates"),
        "pass": ("Pass-through", "pass-through",
                 "the pt_in ports into the first stage, and from the second stage into the "
                 "pt_out ports"),
        "ports": ("Ports", "port",
                  "every input port but the clocks into the block, and from the block into every "
                  "output port, against the port budgets"),
    },
}

GROUP_SETS["lp"] = {
    "tree": GROUP_SETS["tree"]["tree"],
    **GROUP_SETS["all"],
    "new_gates": ("Enables of release 1.3's gates", "new gate enable",
                  "any register into the GATE pins of the gates that release 1.3 adds: quadrant "
                  "sums, error broadcast stages and read data registers"),
    "held_products": ("Held lane products", "held product",
                      "the hold flags of the lane groups, through the product isolation, into "
                      "the quadrant sum registers"),
}

ORDINALS = ["first", "second", "third", "fourth", "fifth", "sixth", "seventh", "eighth", "ninth",
            "tenth", "eleventh", "twelfth", "thirteenth", "fourteenth", "fifteenth", "sixteenth"]
NUMBERS = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten",
           "eleven", "twelve", "thirteen", "fourteen", "fifteen", "sixteen"]


class ReportError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

SUMMARY_LINES = {
    "def": re.compile(r"def (\S+)$"),
    "parasitics": re.compile(r"parasitics (spef|extracted|estimate) (\S+)$"),
    "corner": re.compile(r"corner (\S+)$"),
    "mode": re.compile(r"mode (\S+)$"),
    "group_set": re.compile(r"group_set (\w+)$"),
    "grade": re.compile(r"grade (\d+)$"),
    "clocks": re.compile(r"clocks (built|ideal)$"),
    "clock": re.compile(r"clock (\S+) (\d+(?:\.\d+)?)$"),
    "group": re.compile(r"group (\w+) (\d+) (\d+) (\d+) (\d+) (\S+)$"),
    "from": re.compile(r"from (\w+) (.+)$"),
    "to": re.compile(r"to (\w+) (.+)$"),
    "unannotated": re.compile(r"unannotated (\d+)$"),
    "seconds": re.compile(r"seconds (\d+)$"),
}

REPEATED = ("clock", "group", "from", "to")


def read_summary(path):
    summary = {"clock_periods": {}, "groups": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key = line.split(" ", 1)[0]
        match = SUMMARY_LINES.get(key, re.compile(r"(?!)")).match(line)
        if not match:
            raise ReportError(f"{path}:{number}: cannot parse '{line}'")
        if key == "clock":
            summary["clock_periods"][match.group(1)] = float(match.group(2))
        elif key == "group":
            group, launch, capture, endpoints, count, file = match.groups()
            summary["groups"][group] = {
                "launch_cells": int(launch),
                "capture_cells": int(capture),
                "endpoints": int(endpoints),
                "count": int(count),
                "files": [path.parent / name for name in file.split(",")],
            }
        elif key in ("from", "to"):
            group, patterns = match.groups()
            if group not in summary["groups"]:
                raise ReportError(f"{path}:{number}: patterns of unknown group {group}")
            summary["groups"][group][key] = [] if patterns == "-" else patterns.split()
        else:
            summary[key] = match.groups() if key == "parasitics" else match.group(1)

    missing = [key for key in SUMMARY_LINES if key not in REPEATED and key not in summary]
    if missing:
        raise ReportError(f"{path}: no line for {', '.join(missing)}")
    if summary["group_set"] not in GROUP_SETS:
        raise ReportError(f"{path}: no group set named {summary['group_set']}")
    expected = GROUP_SETS[summary["group_set"]]
    if list(summary["groups"]) != list(expected):
        raise ReportError(f"{path}: groups {', '.join(summary['groups']) or 'none'}, "
                          f"where {', '.join(expected)} are expected")
    for group, entry in summary["groups"].items():
        if entry["count"] == 0 or "from" not in entry or "to" not in entry:
            raise ReportError(f"{path}: group {group} has no path or no patterns")
        if entry["count"] > entry["endpoints"]:
            raise ReportError(f"{path}: group {group} lists more paths than endpoints")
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


def text_checks(path):
    checks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            checks.append({"slack": float(words[0]), "startpoint": words[1], "endpoint": words[2]})
        except (IndexError, ValueError):
            raise ReportError(f"{path}:{number}: cannot parse '{line}'")
        if len(words) != 3:
            raise ReportError(f"{path}:{number}: cannot parse '{line}'")
    return checks


def json_checks(path):
    try:
        return json.loads(path.read_text())["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{path}: cannot parse the path report ({error})")


# ------------------------------------------------------------------------------
# Figures of one path
# ------------------------------------------------------------------------------

def place_of(point):
    return (point["x"] * UM, point["y"] * UM)


def path_figures(check, source):
    try:
        capture_pin = check["target_clock_path"][-1]
        data = check["source_path"]

        # A path from an input port has no launch clock path. It starts at the
        # port's arrival, which holds the port's input delay, and has no skew.
        if check.get("source_clock_path"):
            launch_pin = check["source_clock_path"][-1]
            skew = (capture_pin["arrival"] - launch_pin["arrival"]) * NS
            if data[0]["instance"] != launch_pin["instance"]:
                raise ReportError(f"{source}: {check['endpoint']} has no launching register")
        elif data[0]["instance"] == "":
            launch_pin = data[0]
            data = data[1:]
            skew = None
        else:
            raise ReportError(f"{source}: {check['endpoint']} has no launch clock")
        figures = {
            "start": check["startpoint"],
            "end": check["endpoint"],
            "end_cell": data[-1]["cell"],
            "clock": check["target_clock"],
            "slack": check["slack"] * NS,
            "arrival": check["data_arrival_time"] * NS,
            "launch": launch_pin["arrival"] * NS,
            "skew": skew,
            "launch_cell": data[0]["cell"] if skew is not None else "",
            "from_port": skew is None,
        }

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
        launch_delay = (data[0]["arrival"] - launch_pin["arrival"]) * NS if skew is not None else 0.0
        start_at = place_of(launch_pin if skew is None else data[0])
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


def wire_net(driver, load):
    return load.get("net") or driver.get("net")


def add_wire_load(path, caps, source):
    driven = {wire_net(driver, load) for _, driver, load in path["wire_list"]}
    for net in driven:
        if net not in caps:
            raise ReportError(f"{source}: no capacitance for net {net}")
    pin_cap = sum(caps[net][0] for net in driven)
    wire_cap = sum(caps[net][1] for net in driven)
    path["wire_load"] = wire_cap / (wire_cap + pin_cap)


def group_paths(entry):
    checks = []
    for source in entry["files"]:
        checks += [(check, source) for check in json_checks(source)]
    if len(checks) != entry["count"]:
        raise ReportError(f"{entry['files'][0]}: {len(checks)} paths where the summary has "
                          f"{entry['count']}")

    # Legs of a group can reach one endpoint, which keeps its worst path.
    worst = {}
    for check, source in checks:
        path = path_figures(check, source)
        if path["end"] in worst:
            if len(entry["files"]) == 1:
                raise ReportError(f"{source}: an endpoint has more than one path")
            if path["slack"] >= worst[path["end"]]["slack"]:
                continue
        path["source"] = source
        worst[path["end"]] = path
    return sorted(worst.values(), key=lambda path: (path["slack"], path["end"]))


def worst_wire(paths, nets, source):
    delay, driver, load, path = max(
        ((step, driver, load, path) for path in paths for step, driver, load in path["wire_list"]),
        key=lambda wire: wire[0])
    net = wire_net(driver, load)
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
    if kind == "estimate" and source == "stage":
        return "estimated from the placement as the layout stages do"
    if kind == "estimate":
        return "estimated from the placement with the layer values"
    return f"extracted with the kit's rules ({literal(Path(source).name)})"


def skew_text(path):
    return "n/a" if path["skew"] is None else f"{path['skew']:+.3f}"


def path_rows(paths):
    return [[index, literal(path["start"]), literal(path["end"]), f"{path['slack']:.3f}",
             f"{path['arrival']:.3f}", f"{path['launch']:.3f}", f"{path['cells']:.3f}",
             f"{path['wires']:.3f}", path["stages"], skew_text(path), f"{path['span']:.0f}",
             f"{100 * path['wire_load']:.0f}%"]
            for index, path in enumerate(paths, 1)]


PATH_HEADERS = ["No.", "Startpoint", "Endpoint", "Slack", "Arrival", "Clock", "Cells", "Wires",
                "Stages", "Skew", "Span", "Wire load"]


def glob_match(pattern, name):
    regex = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                    for char in pattern)
    return re.fullmatch(regex, name) is not None


def captured_by(pattern, path):
    if pattern.startswith(("port:", "pin:")):
        return glob_match(pattern.split(":", 1)[1], path["end"])
    if pattern.startswith("cell:"):
        cell, pin = pattern[5:].split("/")
        return path["end_cell"] == cell and path["end"].rsplit("/", 1)[-1] == pin
    if pattern == "outputs":
        return "/" not in path["end"]
    return glob_match(pattern, path["end"].rsplit("/", 1)[0])


def capture_rows(paths, patterns):
    members = {pattern: [] for pattern in patterns}
    others = []
    for path in paths:
        for pattern in patterns:
            if captured_by(pattern, path):
                members[pattern].append(path)
                break
        else:
            others.append(path)

    # Endpoints of a leg that names no capture side
    if others:
        members["other endpoints"] = others

    rows = []
    for pattern, found in members.items():
        if not found:
            rows.append([literal(pattern), 0, "", "", "", ""])
            continue
        worst = found[0]
        rows.append([pattern if pattern == "other endpoints" else literal(pattern), len(found), f"{worst['slack']:.3f}", literal(worst["start"]),
                     f"{worst['span']:.0f}", f"{worst['wires']:.3f}"])
    return rows


def group_section(number, group, entry, paths, wire, titles):
    title, _, scope = titles[group]
    lines = heading(f"{number} {title}", "=")
    shown = paths[:PATHS_PER_GROUP]
    lines += paragraph(
        f"The group holds the paths from {scope}. Its {len(shown)} worst setup "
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


def limit_paragraph(group, paths, wire, hold, period, rank, titles):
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
        f"In the {titles[group][1]} group the worst path runs from {literal(worst['start'])} "
        f"to {literal(worst['end'])}, {worst['span']:.0f} um apart, with "
        f"{worst['slack']:+.3f} ns of slack.",
    ]
    if worst["from_port"]:
        sentences.append(
            f"{cells} {worst['cells']:.3f} ns after the port's input delay, and its wires take "
            f"{worst['wires']:.3f} ns ({wire_share:.1f}% of the data path).")
    else:
        sentences.append(
            f"{cells} {worst['cells']:.3f} ns, of which {worst['launch_delay']:.3f} ns is the "
            f"clock-to-output of {worst['launch_cell']}, and its wires take {worst['wires']:.3f} ns "
            f"({wire_share:.1f}% of the data path).")
    if worst["skew"] is None:
        pass
    elif worst["skew"] <= -0.05:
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

    # A port budget is a share of the period, so a faster grade moves it too.
    if worst["from_port"] or "/" not in worst["end"]:
        sentences.append(
            f"The port budget is a share of the period, so the period at which {limit} would "
            f"limit this path is not derived here.")
    else:
        sentences.append(
            f"With the delays as they are, a faster speed grade would first meet {limit} on this "
            f"path, at a period of {limit_period:.3f} ns ({1000 / limit_period:.0f} MHz). Of the "
            f"{NUMBERS[len(titles)]} groups this one is the {ORDINALS[rank]} to reach its limit.")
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
    group_set = slow["group_set"]
    titles = GROUP_SETS[group_set]

    if group_set == "tree":
        subject = "worst tree and broadcast paths after routing"
        title = "Post-Route Reduction Tree and Broadcast Paths"
        scope = ("The worst paths of the reduction tree, of the reads of E0 and E1 into it and of "
                 "the data and control broadcast were timed")
    else:
        subject = "worst paths by group after routing"
        title = "Post-Route Paths by Group"
        scope = (f"The worst paths of {NUMBERS[len(titles)]} groups, from the reduction tree and "
                 f"the memory reads to the clock gate enables and the ports, were timed")
    target = "make paths" if slow["grade"] == "115" else f"make GRADE={slow['grade']} paths"
    lines = [
        ".. " + "-" * 76,
        f".. {output.name}   Generated: {subject}",
        ".. " + "-" * 76,
        f".. Generated by {target} (flow/path_report.tcl, flow/path_report.py)",
        f".. from {slow['def']} of run {run} at commit {commit}.",
        ".. Edits are lost when the report is generated again.",
        "",
    ]
    lines += ["=" * len(title), title, "=" * len(title), ""]

    lines += heading("1 Run", "=")
    lines += paragraph(
        f"{scope} on the routed layout of the run below, setup at the slow corner and hold at "
        f"the fast corner, each corner in a session of its own.")
    lines += table(
        ["Item", "Value"],
        [["Run", run],
         ["Layout", literal(slow["def"])],
         ["Commit", commit],
         ["Generator", f"``{target}``, ``flow/path_report.tcl``, ``flow/path_report.py``"],
         ["Mode", slow["mode"]],
         ["Clocks", ", ".join(f"{name} {period:.3f} ns"
                              for name, period in slow["clock_periods"].items())],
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
        launched = entry["from"] or ["any startpoint"]
        captured = entry["to"] or ["any endpoint"]
        patterns = list(zip_longest(launched, captured, fillvalue=""))
        for index, (launch, capture) in enumerate(patterns):
            first = index == 0
            rows.append([titles[group][0] if first else "", pattern_text(launch),
                         pattern_text(capture),
                         entry["launch_cells"] if first else "",
                         entry["capture_cells"] if first else "", len(paths) if first else ""])
    lines += table(["Group", "Launched at", "Captured at", "Launch", "Capture", "Endpoints"], rows)
    lines += [""]

    if group_set == "tree":
        lines += paragraph(
            "Endpoints counts the capture pins that a group's launch instances reach, and the "
            "worst setup path to each of them was timed. Scan data and scan enable pins are left "
            "out, because they carry nothing while scan_en is held low. The sample is not sent to "
            "the lanes. Capture's sample word register feeds only the error stage at the root, so "
            "its path is part of the reduction tree group.")
    else:
        lines += paragraph(
            "A pattern may also name ports (port:), pins of those instances (pin:), one pin of "
            "every instance of a cell (cell:), or every input or output port but the clocks. A "
            "side without a pattern takes every startpoint or endpoint. Endpoints counts the "
            "capture pins and ports that a group's paths reach, and the worst setup path to each "
            "of them was timed. Scan data and scan enable pins are left out, because they carry "
            "nothing while scan_en is held low, and so are the paths of set_max_delay (the "
            "resets and scan ports), which hold no port budget.")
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
    if group_set != "tree":
        lines += paragraph(
            "A path from an input port starts at the port's arrival, which is the clock's mean "
            "arrival at the registers plus the port's input delay, so its Clock column holds "
            "that arrival and it has no skew. A path to an output port is captured at the mean "
            "arrival that its output delay counts from.")

    number = 2
    for group, (paths, wire, _) in groups.items():
        lines += group_section(number, group, slow["groups"][group], paths, wire, titles)
        number += 1

    lines += heading(f"{number} Hold", "=")
    lines += paragraph("The worst hold path of each group at the fast corner is listed below, "
                       "with times in ns and spans in um.")
    lines += table(
        ["Group", "Startpoint", "Endpoint", "Slack", "Cells", "Wires", "Stages", "Skew", "Span"],
        [[titles[group][0], literal(hold["start"]), literal(hold["end"]), f"{hold['slack']:.3f}",
          f"{hold['cells']:.3f}", f"{hold['wires']:.3f}", hold["stages"], skew_text(hold),
          f"{hold['span']:.0f}"]
         for group, (_, _, hold) in groups.items()])
    lines += [""]
    number += 1

    lines += heading(f"{number} Limits", "=")
    ranked = sorted(groups, key=lambda group: groups[group][0][0]["slack"])
    for group, (paths, wire, hold) in groups.items():
        clock = paths[0]["clock"]
        if clock not in slow["clock_periods"]:
            raise ReportError(f"no period for clock {clock}")
        lines += limit_paragraph(group, paths, wire, hold, slow["clock_periods"][clock],
                                 ranked.index(group), titles)

    staged = output.with_name(output.name + ".new")
    staged.write_text("\n".join(lines).rstrip() + "\n")
    staged.replace(output)


def pattern_text(pattern):
    if pattern in ("", "any startpoint", "any endpoint"):
        return pattern
    return literal(pattern)


# ------------------------------------------------------------------------------
# Worst slack by group
# ------------------------------------------------------------------------------

def write_table(summaries, output):
    slow = summaries["slow"]
    fast = summaries["fast"]
    if slow["def"] != fast["def"]:
        raise ReportError(f"the corners were timed on {slow['def']} and {fast['def']}")
    titles = GROUP_SETS[slow["group_set"]]

    # Only the slack and the ends of each path are read, because before the
    # tree is built the clock paths of ideal clocks hold no latency.
    def worst(entry):
        checks = []
        for source in entry["files"]:
            checks += text_checks(source) if source.suffix == ".txt" else json_checks(source)
        if len(checks) != entry["count"]:
            raise ReportError(f"{entry['files'][0]}: {len(checks)} paths where the summary has "
                              f"{entry['count']}")
        try:
            check = min(checks, key=lambda check: check["slack"])
            return check["slack"] * NS, check["startpoint"], check["endpoint"]
        except (KeyError, TypeError) as error:
            raise ReportError(f"{entry['files'][0]}: cannot parse a path ({error!r})")

    rows = []
    for group in titles:
        setup, start, end = worst(slow["groups"][group])
        hold, _, hold_end = worst(fast["groups"][group])
        rows.append([titles[group][0], f"{setup:+.3f}", start, end, f"{hold:+.3f}", hold_end,
                     slow["groups"][group]["endpoints"]])

    clocks = ", ".join(f"{name} {period:.3f} ns" for name, period in slow["clock_periods"].items())
    lines = [
        f"layout      {slow['def']}",
        f"parasitics  {parasitics_text(slow)} (slow), {parasitics_text(fast)} (fast)",
        f"clocks      {clocks}, {slow['clocks']} clocks",
        f"run time    {slow['seconds']} s (slow), {fast['seconds']} s (fast)",
        "",
    ]
    lines += table(["Group", "Setup (slow)", "Setup startpoint", "Setup endpoint", "Hold (fast)",
                    "Hold endpoint", "Endpoints"], rows)
    text = "\n".join(lines) + "\n"
    output.write_text(text)
    print(text, end="")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--run")
    parser.add_argument("--commit")
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--table", action="store_true",
                        help="write only the worst setup and hold slack of each group")
    args = parser.parse_args()

    try:
        if not args.table and not re.fullmatch(r"\S+", args.commit or ""):
            raise ReportError("no commit given")
        if not args.table and not re.fullmatch(r"\S+", args.run or ""):
            raise ReportError("no run given")
        summaries = {corner: read_summary(args.dir / corner / "summary.txt") for corner in CORNERS}
        for corner, summary in summaries.items():
            if summary["corner"] != corner:
                raise ReportError(f"{args.dir / corner}: timed at corner {summary['corner']}")
        if summaries["slow"]["group_set"] != summaries["fast"]["group_set"]:
            raise ReportError("the corners were timed with other group sets")
        titles = GROUP_SETS[summaries["slow"]["group_set"]]
        for group in titles:
            setup = summaries["slow"]["groups"][group]
            hold = summaries["fast"]["groups"][group]
            if (setup["from"], setup["to"]) != (hold["from"], hold["to"]):
                raise ReportError(f"group {group} has other patterns at the fast corner")
        if args.table:
            write_table(summaries, args.output)
            return 0
        for corner, summary in summaries.items():
            if summary["parasitics"][0] == "estimate":
                raise ReportError(f"the {corner} corner has estimated parasitics, which only "
                                  f"the table takes")
        nets = read_nets(args.dir / "slow" / "nets.txt")
        caps = read_caps(args.dir / "slow" / "caps.txt")

        groups = {}
        for group in titles:
            setup = summaries["slow"]["groups"][group]
            paths = group_paths(setup)
            for path in paths[:PATHS_PER_GROUP]:
                add_wire_load(path, caps, path["source"])
            wire = worst_wire(paths, nets, setup["files"][0])
            hold = group_paths(summaries["fast"]["groups"][group])[0]
            groups[group] = (paths, wire, hold)
        write_report(summaries, groups, args.run, args.commit, args.output)
    except (ReportError, OSError) as error:
        print(f"path_report: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
