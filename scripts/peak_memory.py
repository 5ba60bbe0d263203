#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# peak_memory.py   Peak memory of a command's process tree
# ------------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path


def children_map():
    children = {}
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            stat = (entry / "stat").read_text()
        except OSError:
            continue
        parent = int(stat[stat.rindex(")") + 2:].split()[1])
        children.setdefault(parent, []).append(int(entry.name))
    return children


def tree(root):
    children = children_map()
    pending, found = [root], []
    while pending:
        pid = pending.pop()
        found.append(pid)
        pending.extend(children.get(pid, []))
    return found


# Proportional set size, so that pages shared between the processes count
# once, plus the pages of each process that are in swap. A process that ended
# since the tree was listed counts nothing, and one that cannot be read stops
# the measurement.
def process_kib(pid):
    total = 0
    try:
        with open(f"/proc/{pid}/smaps_rollup") as rollup:
            for line in rollup:
                key, _, value = line.partition(":")
                if key in ("Pss", "SwapPss"):
                    total += int(value.split()[0])
    except (FileNotFoundError, ProcessLookupError):
        return 0
    return total


def system_kib():
    info = {}
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            key, _, value = line.partition(":")
            info[key] = int(value.split()[0])
    return (info["MemTotal"] - info["MemAvailable"]
            + info["SwapTotal"] - info["SwapFree"])


def main():
    parser = argparse.ArgumentParser(description="Runs a command and samples "
                                     "the memory of its process tree.")
    parser.add_argument("--interval", type=float, default=2.0, help="seconds between samples")
    parser.add_argument("--log", required=True, help="file for one line a sample")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if not args.command:
        parser.error("no command given")

    start = time.time()
    base = system_kib()
    process = subprocess.Popen(args.command[1:] if args.command[0] == "--" else args.command)
    peak_tree = peak_system = 0
    peak_time = 0.0
    with open(args.log, "w") as log:
        log.write("# seconds tree_mib system_mib processes\n")
        while process.poll() is None:
            pids = tree(process.pid)
            tree_kib = sum(process_kib(pid) for pid in pids)
            system = system_kib() - base
            elapsed = time.time() - start
            if tree_kib > peak_tree:
                peak_tree, peak_time = tree_kib, elapsed
            peak_system = max(peak_system, system)
            log.write(f"{elapsed:.0f} {tree_kib / 1024:.0f} {system / 1024:.0f} {len(pids)}\n")
            log.flush()
            time.sleep(args.interval)
        elapsed = time.time() - start
        times = os.times()
        processor = times.children_user + times.children_system
        summary = (f"peak_memory: exit {process.returncode}, {elapsed / 60:.1f} min, "
                   f"{processor / 60:.0f} min of processor time, "
                   f"peak of the tree {peak_tree / 1048576:.2f} GiB at {peak_time / 60:.1f} min, "
                   f"peak rise of used memory and swap {peak_system / 1048576:.2f} GiB")
        log.write(f"# {summary}\n")
    print(summary, file=sys.stderr)
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
