# ------------------------------------------------------------------------------
# supply_wiring.py   Supply special wiring of a layout against the release
# ------------------------------------------------------------------------------

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="Compare the special nets of two DEF files.")
parser.add_argument("--reference", required=True, help="DEF of the released layout")
parser.add_argument("--layout", required=True, help="DEF of the changed layout")
args = parser.parse_args()


def fail(message):
    print(f"supply_wiring: FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Parse
# ------------------------------------------------------------------------------

# Each special net is read as its header and the multiset of its wire and via
# items, one item per ROUTED or NEW statement. The via definitions that the
# items name are read from the VIAS section.
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    section = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no SPECIALNETS section")
    declared = int(section.group(1))

    nets = {}
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) (.*)$", statement)
        if not match:
            fail(f"{path}: unparsed special net statement '{statement[:80]}'")
        name, body = match.groups()
        parts = re.split(r" \+ ROUTED | NEW ", " " + body)
        header = parts[0].strip()
        items = collections.Counter(part.strip() for part in parts[1:])
        if not items:
            fail(f"{path}: special net {name} has no wiring")
        nets[name] = (header, items)
    if len(nets) != declared:
        fail(f"{path}: SPECIALNETS declares {declared} nets, {len(nets)} were read")

    vias = {}
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            statement = " ".join(statement.split())
            if statement:
                vias[statement.split()[1]] = statement
    return nets, vias


def kind(item):
    return "via" if re.search(r"\) \S+$", item) and not item.endswith(")") else "wire"


reference, reference_vias = read_def(args.reference)
layout, layout_vias = read_def(args.layout)

# ------------------------------------------------------------------------------
# Compare
# ------------------------------------------------------------------------------

print(f"supply_wiring: {args.layout} against {args.reference}")
print(f"{'net':<8} {'layer':<10} {'wires':>8} {'vias':>8}   (reference)")
for name in sorted(reference):
    counts = collections.Counter()
    for item, count in reference[name][1].items():
        counts[(item.split()[0], kind(item))] += count
    for layer in sorted({layer for layer, _ in counts}):
        print(f"{name:<8} {layer:<10} {counts[(layer, 'wire')]:>8} {counts[(layer, 'via')]:>8}")

problems = []
if set(reference) != set(layout):
    problems.append(f"special nets differ: {sorted(reference)} against {sorted(layout)}")
for name in sorted(set(reference) & set(layout)):
    header, items = reference[name]
    other_header, other_items = layout[name]
    if header != other_header:
        problems.append(f"{name}: header differs")
    missing = items - other_items
    extra = other_items - items
    for item in list(missing.elements())[:5]:
        problems.append(f"{name}: missing  {item}")
    for item in list(extra.elements())[:5]:
        problems.append(f"{name}: added    {item}")
    if missing or extra:
        problems.append(f"{name}: {sum(missing.values())} items missing, {sum(extra.values())} added")
    for item in items:
        via = item.split()[-1]
        if kind(item) == "via" and via in reference_vias and reference_vias[via] != layout_vias.get(via):
            problems.append(f"{name}: via definition {via} differs")

if problems:
    for problem in problems:
        print(problem)
    fail(f"{len(problems)} differences in the supply wiring")

total = sum(sum(items.values()) for _, items in reference.values())
print(f"supply_wiring: PASS: {len(reference)} special nets with {total} wire and via items are identical")
