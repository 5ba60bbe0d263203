#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_manifest.py   Checksums of the hand-off views
# ------------------------------------------------------------------------------

import argparse
import csv
import hashlib
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off views.")
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--view", nargs=3, action="append", required=True,
                        metavar=("FILE", "KIND", "CORNER"))
    args = parser.parse_args()

    if not args.commit.strip():
        sys.exit("handoff_manifest: no commit given")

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

    with open(args.output, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "view", "corner", "sha256", "commit"])
        writer.writerows(rows)

    for row in rows:
        print(f"handoff: {row[0]:<24} {row[1]:<8} {row[2]:<28} {row[3][:16]}")
    print(f"handoff: {len(rows)} views at {args.commit} in {args.output}")


if __name__ == "__main__":
    main()
