#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_manifest.py   Checksums of the hand-off views
# ------------------------------------------------------------------------------

import argparse
import csv
import hashlib
import re
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def sdc_clocks(path):
    """Name and period of every clock that the constraints create."""
    clocks = []
    for line in path.read_text().splitlines():
        if not line.startswith("create_clock "):
            continue
        name = re.search(r"\s-name\s+\{?([^\s}]+)\}?", line)
        period = re.search(r"\s-period\s+(\S+)", line)
        try:
            clocks.append((name.group(1), float(period.group(1))))
        except (AttributeError, ValueError):
            sys.exit(f"handoff_manifest: {path}: unparsed clock '{line}'")
    if not clocks:
        sys.exit(f"handoff_manifest: {path} creates no clock")
    return clocks


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off views.")
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--view", nargs=3, action="append", required=True,
                        metavar=("FILE", "KIND", "CORNER"))
    parser.add_argument("--release", help="release of the views, named with --grade")
    parser.add_argument("--grade", help="speed grade of the release, such as '133 MHz'")
    args = parser.parse_args()

    if not args.commit.strip():
        sys.exit("handoff_manifest: no commit given")
    if bool(args.release) != bool(args.grade):
        sys.exit("handoff_manifest: a release and its grade are named together")

    # Each timing model goes with the parasitics of its own corner.
    model_corners = sorted(corner for _, kind, corner in args.view if kind == "liberty")
    spef_corners = sorted(corner for _, kind, corner in args.view if kind == "spef")
    if model_corners != spef_corners:
        sys.exit(f"handoff_manifest: models at {model_corners} but parasitics at {spef_corners}")

    rows = []
    for name, kind, corner in args.view:
        path = Path(name)
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"handoff_manifest: {path} is missing or empty")
        if path.parent != args.output.parent:
            sys.exit(f"handoff_manifest: {path} lies outside {args.output.parent}")
        rows.append([path.name, kind, corner, sha256(path), args.commit])

    # The clocks are those that the hand-off's own mode func constraints set.
    header = ["file", "view", "corner", "sha256", "commit"]
    if args.release:
        func = [Path(name) for name, kind, corner in args.view if (kind, corner) == ("sdc", "mode func")]
        if len(func) != 1:
            sys.exit("handoff_manifest: the clocks are read from one view of mode func, "
                     f"and {len(func)} are given")
        clocks = ", ".join(f"{name} {period:g} ns" for name, period in sdc_clocks(func[0]))
        header += ["release", "grade", "clocks"]
        for row in rows:
            row += [args.release, args.grade, clocks]

    with open(args.output, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        writer.writerows(rows)

    for row in rows:
        print(f"handoff: {row[0]:<24} {row[1]:<8} {row[2]:<28} {row[3][:16]}")
    if args.release:
        print(f"handoff: release {args.release}, {args.grade} grade, clocks {rows[0][-1]}")
    print(f"handoff: {len(rows)} views at {args.commit} in {args.output}")


if __name__ == "__main__":
    main()
