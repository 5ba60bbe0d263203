#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_profile.py   Power by unit, class and clock branch
# ------------------------------------------------------------------------------
"""Groups sign-off's per-instance power of one netlist.

Reads the flat final netlist and the power check's instances.tsv of the same
layout, and writes a reStructuredText profile: power by unit and cell class,
the clock network split into the trunk and the branch behind each gate, and
the largest instance groups.
"""

import argparse
import collections
import json
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MACRO_OUTPUTS = re.compile(r"^[AB]_DOUT")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print(f"power_profile: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    text = open(path).read()
    body = text.split(");", 1)[1] if text.count("module") else fail(f"{path} holds no module")
    cells = {}
    for found in INSTANCE.finditer(body):
        master, name, pins = found.group(1), plain(found.group(2)), found.group(3)
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        cells[name] = (master, {pin: plain(net) for pin, net in CONNECTION.findall(pins)})
    if not cells:
        fail(f"no instance read from {path}")
    return cells


def read_instances(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has an unknown header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number} has {len(fields)} fields")
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def cell_class(master):
    if master.startswith("RM_IHPSG13"):
        return "macro"
    if master.startswith("sg13g2_sdfrbpq"):
        return "flip-flop"
    if master.startswith("sg13g2_slgcp"):
        return "clock gate"
    if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")):
        return "other"
    return "logic"


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else ""


def group_of(name):
    group = re.sub(r"\$.*$", "", name)
    group = re.sub(r"\[\d+\]", "[*]", group)
    return group


def trace_clocks(cells, ports):
    """Returns the clock branch of each clock cell and each clocked sink."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and not MACRO_OUTPUTS.match(pin):
                loads[net].append((name, pin))
    branch, sinks = {}, {}
    queue = collections.deque((port, f"trunk {port}") for port in ports)
    seen = set()
    while queue:
        net, owner = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            kind = cell_class(master)
            if kind == "clock gate" and pin == "CLK":
                branch[name] = owner
                queue.append((pins["GCLK"], name))
            elif kind == "logic" and pin == "A" and re.match(r"sg13g2_(buf|inv)_", master) and "X" in pins or \
                    kind == "logic" and pin == "A" and re.match(r"sg13g2_inv_", master):
                branch[name] = owner
                queue.append((pins.get("X", pins.get("Y")), owner))
            elif kind == "flip-flop" and pin == "CLK" or kind == "macro" and pin in ("A_CLK", "B_CLK"):
                sinks[name] = owner
    return branch, sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report", required=True, help="sign-off's report.json of the same run")
    parser.add_argument("--label", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    power = read_instances(args.instances)
    figures = json.load(open(args.report)).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{args.report} has no power_mw")
    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power row, first {missing[0]}")

    branch, sinks = trace_clocks(cells, ["clk", "aclk"])

    # Unnamed logic takes the unit of the first register or macro it feeds
    loads = collections.defaultdict(list)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or MACRO_OUTPUTS.match(pin):
                driver.setdefault(net, name)
            else:
                loads[net].append(name)
    unit = {}
    for name, (master, pins) in cells.items():
        if unit_of(name):
            unit[name] = unit_of(name)
    pending = [name for name in cells if name not in unit and name not in branch]
    for name in pending:
        queue, seen, votes = collections.deque([name]), {name}, collections.Counter()
        while queue and len(seen) < 400 and not votes:
            current = queue.popleft()
            for pin, net in cells[current][1].items():
                if pin not in OUTPUT_PINS and not MACRO_OUTPUTS.match(pin):
                    continue
                for load in loads.get(net, []):
                    if load in unit and cell_class(cells[load][0]) in ("flip-flop", "macro"):
                        votes[unit[load]] += 1
                    elif load not in seen:
                        seen.add(load)
                        queue.append(load)
        unit[name] = votes.most_common(1)[0][0] if votes else "top"

    table = collections.defaultdict(float)
    for name, (master, pins) in cells.items():
        row = power[name]
        kind = cell_class(master)
        if name in branch:
            kind = "clock network"
            where = "clock"
        else:
            where = unit[name]
            if kind == "flip-flop":
                kind = "flip-flop (gated)" if sinks.get(name, "trunk").startswith("trunk") is False else "flip-flop (free)"
        table[(where, kind)] += row[4]

    clock = collections.defaultdict(lambda: [0.0, 0, 0])
    for name, owner in branch.items():
        key = owner if not owner.startswith("trunk") else owner
        clock[key][0] += power[name][4]
        clock[key][1] += 1
    for name, owner in sinks.items():
        clock[owner][2] += 1

    groups = collections.defaultdict(float)
    for name, (master, pins) in cells.items():
        if name in branch:
            groups["clock " + (branch[name] if branch[name].startswith("trunk") else "branches")] += power[name][4]
        elif unit_of(name):
            groups[group_of(name)] += power[name][4]
        else:
            groups[f"{unit[name]} (unnamed logic)"] += power[name][4]

    total = sum(row[4] for row in power.values())
    result = {
        "label": args.label, "power_mw": figures["power_mw"], "instances_mw": total * 1e3,
        "by_unit_class": {f"{u}|{k}": v * 1e3 for (u, k), v in sorted(table.items())},
        "clock": {k: {"mw": v[0] * 1e3, "cells": v[1], "sinks": v[2]} for k, v in clock.items()},
        "groups": {k: v * 1e3 for k, v in sorted(groups.items(), key=lambda item: -item[1])[:40]},
        "figures": {k: v for k, v in figures.items() if k.endswith("power_mw")},
    }
    json.dump(result, open(args.json, "w"), indent=1)

    units = sorted({u for u, _ in table})
    kinds = ["clock network", "flip-flop (free)", "flip-flop (gated)", "clock gate", "logic", "macro"]
    width = max(len(u) for u in units) + 2
    rule = "=" * width + "  " + "  ".join("=" * 10 for _ in kinds) + "  " + "=" * 8
    print(f"Power by unit and class (mW), {args.label}")
    print()
    print(rule)
    print(f"{'Unit':{width}}  " + "  ".join(f"{k.split(' (')[0][:10]:>10}" if "(" not in k else f"{('FF ' + k.split('(')[1][:-1])[:10]:>10}" for k in kinds) + f"  {'Total':>8}")
    print(rule)
    for u in units + ["total"]:
        pick = units if u == "total" else [u]
        values = [sum(table.get((v, k), 0) for v in pick) * 1e3 for k in kinds]
        print(f"{u:{width}}  " + "  ".join(f"{x:10.3f}" for x in values) + f"  {sum(values):8.3f}")
    print(rule)
    print()
    trunk = sum(v[0] for k, v in clock.items() if k.startswith("trunk"))
    branches = collections.defaultdict(lambda: [0.0, 0, 0])
    for key, value in clock.items():
        if not key.startswith("trunk"):
            owner = unit_of(key) or "top"
            branches[owner][0] += value[0]
            branches[owner][1] += 1
            branches[owner][2] += value[2]
    print(f"Clock network (mW), {args.label}: trunk {trunk * 1e3:.3f}, "
          f"branches {sum(v[0] for v in branches.values()) * 1e3:.3f}")
    for key, value in sorted(clock.items()):
        if key.startswith("trunk"):
            print(f"  {key:24} {value[0] * 1e3:8.3f} mW  {value[1]:5d} cells  {value[2]:5d} sinks")
    for owner, value in sorted(branches.items()):
        print(f"  branches {owner:15} {value[0] * 1e3:8.3f} mW  {value[1]:5d} gates  {value[2]:5d} sinks")
    print()
    print(f"Largest instance groups (mW), {args.label}")
    for key, value in list(result["groups"].items())[:12]:
        print(f"  {value:8.3f}  {key}")
    print()
    print(f"total of instances {total * 1e3:.3f} mW, sign-off power_mw {figures['power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
