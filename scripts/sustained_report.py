#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# sustained_report.py   Run record of the sustained workload run
# ------------------------------------------------------------------------------

import argparse
import json
import re
import sys
import textwrap
import tomllib
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMITS = ROOT / "signoff" / "cir_tracker.limits.toml"
GRADE_LIMITS = ROOT / "signoff" / "cir_tracker_133.limits.toml"

SWEEPS = 10
SYMBOLS = 832
RUN_NAME = "test=workload"
BENCH_LOG = Path("bench") / f"run.{RUN_NAME}.log"
NETLIST_LOG = Path("activity") / "run.log"
ACTIVITY = Path("activity") / "activity.tcl"
REPORT = Path("report.json")

# The own-rate run of the 133 MHz grade is a run of the grade's second bench,
# which sign-off's coverage check runs on the RTL. The grade's configuration
# names the power check's run by its plusargs, for either workload.
OWN_RATE_TEST = "own_rate"
COVERAGE_LOGS = "coverage/line*/test={test}.log"

FIGURES = ("sweep_cycles", "update_latency", "missed_updates")

POWER_PARTS = ("internal_power_mw", "switching_power_mw", "leakage_power_mw")
POWER_GROUPS = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")

POWER_FIGURES = [
    ("power_mw", "Total power", "mW"),
    ("internal_power_mw", "Internal power", "mW"),
    ("switching_power_mw", "Switching power", "mW"),
    ("leakage_power_mw", "Leakage power", "mW"),
    ("clock_power_mw", "Clock network", "mW"),
    ("sequential_power_mw", "Sequential cells", "mW"),
    ("combinational_power_mw", "Combinational cells", "mW"),
    ("macro_power_mw", "SRAM macros", "mW"),
    ("workload_ns", "Simulated time", "ns"),
    ("workload_energy_nj", "Energy of the run", "nJ"),
]

UNIT_NAMES = {
    "u_lanes": "Lanes",
    "u_tree": "Reduction tree",
    "u_broadcast": "Broadcast",
    "u_update": "Tap store and update",
    "u_sequencer": "Sequencer",
    "u_capture": "Capture",
    "u_regs": "Registers",
    "u_pass": "Pass-through",
    "u_reset_core": "Core reset synchronizer",
    "u_reset_axi": "AXI reset synchronizer",
}

MACRO_NAMES = {
    "u_smp0": "S0",
    "u_smp1": "S1",
    "u_dec0": "D0",
    "u_dec1": "D1",
    "u_err0": "E0",
    "u_err1": "E1",
    "u_tap": "T",
}


class ReportError(Exception):
    pass


# ------------------------------------------------------------------------------
# Bench logs
# ------------------------------------------------------------------------------

LOG_LINES = {
    "SWEEP log": re.compile(r"SWEEP log gap (\d+)$"),
    "SWEEP": re.compile(r"SWEEP segment (\d+) sweep (\d+) cycles (\d+) read (\d+)$"),
    "SEGMENT": re.compile(r"SEGMENT (\d+) complete (\d+) lag (-?\d+) to (-?\d+)$"),
    "UPDATE": re.compile(r"UPDATE segment (\d+) complete (\d+) last beat (\d+) latency (\d+)$"),
    "FIGURE": re.compile(r"FIGURE (\w+) (\d+)$"),
    "run": re.compile(r"run (\w+): (\d+) cycles, (\d+) packets, (\d+) register reads, "
                      r"(\d+) cycles of held beats, (\d+) accesses in the first cycle after reset$"),
    "SIGNOFF clock": re.compile(r"SIGNOFF clock (\w+) (\d+(?:\.\d+)?) (\d+)$"),
    "BENCH": re.compile(r"BENCH (PASS|FAIL.*)$"),
}


def read_log(path, with_log=True, test="workload", clocked=True):
    if not path.is_file():
        raise ReportError(f"{path}: no such log")
    log = {"sweeps": [], "segments": [], "updates": [], "figures": {}, "clocks": {}, "run": None,
           "gap": None, "verdicts": []}

    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        key = next((key for key in LOG_LINES if line.startswith(key + " ")), None)
        if key is None:
            continue
        match = LOG_LINES[key].match(line)
        if not match:
            raise ReportError(f"{path}:{number}: cannot parse '{line}'")
        if key == "SWEEP log":
            log["gap"] = int(match.group(1))
        elif key == "SWEEP":
            log["sweeps"].append(tuple(int(value) for value in match.groups()))
        elif key == "SEGMENT":
            log["segments"].append(tuple(int(value) for value in match.groups()))
        elif key == "UPDATE":
            log["updates"].append(tuple(int(value) for value in match.groups()))
        elif key == "FIGURE":
            name, value = match.groups()
            if name in log["figures"]:
                raise ReportError(f"{path}:{number}: FIGURE {name} printed twice")
            log["figures"][name] = int(value)
        elif key == "run":
            if log["run"] is not None:
                raise ReportError(f"{path}:{number}: a second closing line")
            if match.group(1) != test:
                raise ReportError(f"{path}:{number}: closing line of the run {match.group(1)}, not {test}")
            cycles, packets, reads, held, first = (int(value) for value in match.groups()[1:])
            log["run"] = {"cycles": cycles, "packets": packets, "reads": reads, "held": held}
        elif key == "SIGNOFF clock":
            log["clocks"][match.group(1)] = (float(match.group(2)), int(match.group(3)))
        else:
            log["verdicts"].append(match.group(1))

    if not log["verdicts"] or log["verdicts"][-1] != "PASS":
        raise ReportError(f"{path}: the run did not end with BENCH PASS")
    failures = [verdict for verdict in log["verdicts"] if verdict != "PASS"]
    if failures:
        raise ReportError(f"{path}: the run printed BENCH {failures[0]}")
    missing = [name for name in FIGURES if name not in log["figures"]]
    if missing:
        raise ReportError(f"{path}: no FIGURE line for {', '.join(missing)}")
    if log["run"] is None:
        raise ReportError(f"{path}: no closing line of the {test} run")
    if with_log:
        check_log(log, path, clocked)
    return log


def check_log(log, path, clocked=True):
    segments = log["segments"]
    updates = log["updates"]
    if log["gap"] is None:
        raise ReportError(f"{path}: no SWEEP log line, so the sweep log did not run")
    if 2 * log["gap"] >= SYMBOLS:
        raise ReportError(f"{path}: the sweep log may leave {log['gap']} cycles between accesses, "
                          f"so a sweep could end unseen")
    if not segments:
        raise ReportError(f"{path}: no SEGMENT line")
    if [segment[0] for segment in segments] != list(range(len(segments))):
        raise ReportError(f"{path}: the SEGMENT lines are not numbered in order from 0")
    if not updates:
        raise ReportError(f"{path}: no UPDATE line")
    completed = {segment[0]: segment[1] for segment in segments}
    seen = set()
    for index, complete, _, latency in updates:
        if index not in completed or index in seen:
            raise ReportError(f"{path}: UPDATE of segment {index}, which is unknown or updated twice")
        if complete != completed[index]:
            raise ReportError(f"{path}: segment {index} completes at {completed[index]}, "
                              f"but its UPDATE line says {complete}")
        seen.add(index)

    # The bench numbers sweeps by the order of updates, ten to each
    sweeps = log["sweeps"]
    if len(sweeps) != SWEEPS * len(updates):
        raise ReportError(f"{path}: {len(sweeps)} SWEEP lines for {len(updates)} updates")
    for position, (group, sweep, _, _) in enumerate(sweeps):
        if (group, sweep) != divmod(position, SWEEPS):
            raise ReportError(f"{path}: SWEEP line {position + 1} is segment {group} sweep {sweep}")

    figures = log["figures"]
    longest = max(cycles for _, _, cycles, _ in sweeps)
    worst = max(latency for _, _, _, latency in updates)
    if figures["sweep_cycles"] != longest:
        raise ReportError(f"{path}: FIGURE sweep_cycles is {figures['sweep_cycles']}, "
                          f"the longest logged sweep {longest}")
    if figures["update_latency"] != worst:
        raise ReportError(f"{path}: FIGURE update_latency is {figures['update_latency']}, "
                          f"the largest logged latency {worst}")
    if figures["missed_updates"] != len(segments) - len(updates):
        raise ReportError(f"{path}: FIGURE missed_updates is {figures['missed_updates']}, "
                          f"but {len(segments)} segments completed and {len(updates)} were updated")
    if clocked and "clk" not in log["clocks"]:
        raise ReportError(f"{path}: no SIGNOFF clock line for clk")


def sweep_table(log):
    """Sweep cycles by segment index, taking the nth group of ten for the nth update."""
    order = sorted(log["updates"], key=lambda update: update[2])
    table = {}
    for position, update in enumerate(order):
        group = log["sweeps"][SWEEPS * position:SWEEPS * (position + 1)]
        table[update[0]] = [cycles for _, _, cycles, _ in group]
    return table


def same_results(rtl, netlist, path):
    def results(log):
        return (Counter((group, sweep, cycles) for group, sweep, cycles, _ in log["sweeps"]),
                Counter(log["updates"]), Counter(log["segments"]))

    if results(rtl) != results(netlist):
        raise ReportError(f"{path}: the netlist run logged other sweeps, segments or updates "
                          f"than the RTL run")


# ------------------------------------------------------------------------------
# Sign-off report and activity
# ------------------------------------------------------------------------------

def read_report(path, run_name=RUN_NAME, bench_run=True, power_run=None):
    try:
        report = json.loads(path.read_text())
        checks = report["checks"]
        figures = {name: float(value) for name, value in report["figures"].items()}
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise ReportError(f"{path}: cannot read the sign-off report ({error!r})")

    # A run of the second bench is simulated on the RTL by the coverage check
    for check in ("bench", "power") if bench_run else ("bench", "coverage", "power"):
        if checks.get(check, {}).get("status") != "pass":
            raise ReportError(f"{path}: the {check} check did not pass")
    items = {item.get("name"): item for item in checks["bench"].get("items", [])}
    if bench_run and items.get(f"run/{run_name}", {}).get("status") != "pass":
        raise ReportError(f"{path}: the bench check has no passing run {run_name}")
    runs = [name for name in items if str(name).startswith("run/")]
    needed = [f"bench_{name}" for name in FIGURES] + [name for name, _, _ in POWER_FIGURES]
    missing = [name for name in needed if name not in figures]
    if missing:
        raise ReportError(f"{path}: no figure {', '.join(missing)}")

    power = {item.get("name"): item.get("text", "") for item in checks["power"].get("items", [])}
    total = re.match(r"[\d.]+ mW on the run (\S+), mode (\S+), corner (\S+)$", power.get("total", ""))
    annotated = re.match(r"([\d.]+) % \(at least ([\d.]+)\), of (\d+) pins$", power.get("annotated", ""))
    if not total or not annotated:
        raise ReportError(f"{path}: cannot parse the power check's items 'total' and 'annotated'")
    power_run = power_run or run_name
    if total.group(1) != power_run:
        raise ReportError(f"{path}: power was taken from the run {total.group(1)}, not {power_run}")

    return {
        "checks": {name: check.get("status") for name, check in checks.items()},
        "bench_runs": len(runs),
        "figures": figures,
        "mode": total.group(2),
        "corner": total.group(3),
        "annotated": (float(annotated.group(1)), float(annotated.group(2)), int(annotated.group(3))),
        "notes": checks["power"].get("notes", []),
    }


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggle rate in transitions a second and the share of time high, by pin."""
    if not path.is_file():
        raise ReportError(f"{path}: no activity file")
    pins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        # The annotation code that follows the values is not read
        if line.startswith("foreach "):
            break
        match = ACTIVITY_LINE.match(line)
        try:
            if not match:
                raise ValueError
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            pins[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot parse '{line[:100]}'")
    if "clk" not in pins:
        raise ReportError(f"{path}: no activity for clk")
    return pins


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def activity_summary(pins, period_ns):
    clock_rate = pins["clk"][0]
    per_cycle = period_ns * 1e-9

    flops = {name: rate * per_cycle for name, (rate, _) in pins.items() if name.endswith(".Q")}
    gates = {name: rate / clock_rate for name, (rate, _) in pins.items() if name.endswith(".GCLK")}
    logic = [rate * per_cycle for name, (rate, _) in pins.items()
             if name.rsplit(".", 1)[-1] in ("X", "Y")]
    if not flops or not gates or not logic:
        raise ReportError("the activity has no flip-flop, clock gate or logic output")

    units = {}
    for name, value in flops.items():
        units.setdefault(unit_of(name), ([], []))[0].append(value)
    for name, value in gates.items():
        units.setdefault(unit_of(name), ([], []))[1].append(value)

    enables = {}
    for name, (_, high) in pins.items():
        match = re.fullmatch(r"(\w+)\.u_macro\.([AB])_MEN", name)
        if match:
            enables.setdefault(match.group(1), {})[match.group(2)] = high
    if not enables:
        raise ReportError("the activity has no SRAM enable")

    return {
        "flops": list(flops.values()),
        "gates": list(gates.values()),
        "logic": logic,
        "units": units,
        "enables": enables,
    }


def read_limits(path=LIMITS):
    try:
        goals = tomllib.loads(path.read_text())["goal"]
        limits = {goal["figure"]: goal["max"] for goal in goals if "max" in goal}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{path}: cannot read the goals ({error!r})")
    missing = [f"bench_{name}" for name in FIGURES if f"bench_{name}" not in limits]
    if missing:
        raise ReportError(f"{path}: no limit on {', '.join(missing)}")
    return {name: limits[f"bench_{name}"] for name in FIGURES}


def coverage_log(folder, test):
    logs = sorted(folder.glob(COVERAGE_LOGS.format(test=test)))
    if len(logs) != 1:
        raise ReportError(f"{folder}: {len(logs)} coverage logs of the run {test}, not one")
    return logs[0]


def read_run(folder, with_log=True, test="workload", run_name=RUN_NAME, bench_run=True, power_run=None):
    """A run of the design's bench, or with bench_run False one of the second bench."""
    report = read_report(folder / REPORT, run_name, bench_run, power_run)
    rtl_path = folder / BENCH_LOG if bench_run else coverage_log(folder, test)
    rtl = read_log(rtl_path, with_log, test, clocked=bench_run)
    netlist = read_log(folder / NETLIST_LOG, with_log, test)
    if with_log:
        same_results(rtl, netlist, folder / NETLIST_LOG)
    for name in FIGURES if bench_run else ():
        if report["figures"][f"bench_{name}"] != rtl["figures"][name]:
            raise ReportError(f"{folder / REPORT}: bench_{name} is {report['figures'][f'bench_{name}']:g}, "
                              f"the log's FIGURE {rtl['figures'][name]}")
    period_ns, _ = netlist["clocks"].get("clk", (None, None))
    if period_ns is None:
        raise ReportError(f"{folder / NETLIST_LOG}: no SIGNOFF clock line for clk")
    activity = activity_summary(read_activity(folder / ACTIVITY), period_ns)
    return {"report": report, "rtl": rtl, "netlist": netlist, "activity": activity,
            "period_ns": period_ns, "rtl_log": rtl_path}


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
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False, break_long_words=False) + [""]


def mean(values):
    return sum(values) / len(values)


def number_list(numbers):
    words = [str(number) for number in numbers]
    if len(words) == 1:
        return words[0]
    return ", ".join(words[:-1]) + " and " + words[-1]


def plural(count, noun):
    return f"{count:,} {noun}" if count == 1 else f"{count:,} {noun}s"


def lag_steps(segments):
    steps = []
    previous = None
    for index, _, first, last in segments:
        if previous is not None and first != previous:
            steps.append((f"between segments {index - 1} and {index}", previous, first))
        if last != first:
            steps.append((f"in segment {index}", first, last))
        previous = last
    return steps


def steps_text(steps):
    if not steps:
        return "none, the decision lag is constant"
    return number_list([f"{first} to {last} {place}" for place, first, last in steps])


def run_section(run, commit, data, limits):
    report = data["report"]
    rtl = data["rtl"]
    segments = rtl["segments"]
    updates = rtl["updates"]
    statuses = report["checks"]
    if all(status == "pass" for status in statuses.values()):
        checks = number_list(statuses) + ", all passed"
    else:
        checks = ", ".join(f"{name} {status}" for name, status in statuses.items())
    cycles = rtl["run"]["cycles"]
    period_ns, _ = rtl["clocks"]["clk"]

    lines = heading("1 Run", "=")
    lines += paragraph(
        f"Run {run} is the workload run of the testbench (``+test=workload``) on "
        f"the RTL, as the sign-off bench check runs it, together with the power check's "
        f"simulation of the same run on the final netlist. Both ran in one sign-off call, "
        f"whose output and figures are listed below.")
    lines += table(
        ["Item", "Value"],
        [["Run", run],
         ["Commit", commit],
         ["Generator", f"``{TARGET or 'make sustained'}`` (``scripts/sustained_report.py``)"],
         ["Checks", checks],
         ["Bench runs", f"{report['bench_runs']} passed, the workload run among them"],
         ["Length", f"{cycles:,} cycles of ``clk`` at {period_ns:g} ns, "
                    f"{cycles * period_ns / 1000:,.1f} us"],
         ["Segments", f"{len(segments)} completed at the ports, {len(updates)} updated, "
                      f"{len(segments) - len(updates)} missed"],
         ["Lag steps (symbols)", steps_text(lag_steps(segments))],
         ["Sweeps logged", f"{len(rtl['sweeps'])}, {SWEEPS} for each updated segment"],
         ["Register reads", f"{rtl['run']['reads']:,}, those of the sweep log included"],
         ["``est_ready``", "held high" if rtl["run"]["held"] == 0
                           else f"low under a waiting beat for {rtl['run']['held']:,} cycles"]])

    lines += paragraph(
        f"The testbench sees the tracker at its ports and registers only. It clears SWEEP_MAX "
        f"after every reading that is not zero, so each such reading is the length of one "
        f"sweep, from one sweep boundary to the next. The bench fails the run if two "
        f"successive accesses of this log lie more than {rtl['gap']} cycles apart. Two such "
        f"gaps are shorter than a sweep, which streams {SYMBOLS} symbols at one a cycle, so no "
        f"sweep can end unseen between a reading and the clear after it. The sweeps are "
        f"assigned to the updated segments in order, ten to each. The decision lag is "
        f"counted in sample beats at the ports, at the segment's decision flag and at its "
        f"decision 831.")
    lines += paragraph(
        f"The limits are those of the sign-off goals: {limits['sweep_cycles']:,} cycles a "
        f"sweep, {limits['update_latency']:,} cycles of update latency and "
        f"{limits['missed_updates']} missed updates.")
    return lines


def sweep_section(data, limits):
    rtl = data["rtl"]
    cycles = sweep_table(rtl)
    indices = sorted(cycles)
    limit = limits["sweep_cycles"]

    rows = [[index] + [f"{value:,}" for value in cycles[index]] + [f"{sum(cycles[index]):,}"]
            for index in indices]
    columns = list(zip(*(cycles[index] for index in indices)))
    rows.append(["Min"] + [f"{min(column):,}" for column in columns] +
                [f"{min(sum(cycles[index]) for index in indices):,}"])
    rows.append(["Max"] + [f"{max(column):,}" for column in columns] +
                [f"{max(sum(cycles[index]) for index in indices):,}"])

    longest = max(max(values) for values in cycles.values())
    shortest = min(min(values) for values in cycles.values())
    where = sorted({sweep for values in cycles.values()
                    for sweep, value in enumerate(values) if value == longest})
    segments_with = sum(1 for values in cycles.values() if longest in values)
    verdict = "within" if longest <= limit else "over"

    lines = heading("2 Sweeps", "=")
    lines += paragraph(
        "The cycles of every sweep of every updated segment are listed below, with the ten "
        "sweeps of a segment in one row and the range of each sweep over the segments at the "
        "end.")
    lines += table(["Segment"] + [f"Sweep {sweep}" for sweep in range(SWEEPS)] + ["Ten sweeps"], rows)
    share = ("every segment" if segments_with == len(indices)
             else f"{segments_with} of the {len(indices)} segments")
    lines += paragraph(
        f"The longest sweep takes {longest:,} cycles, {verdict} the limit of {limit:,}. It is "
        f"sweep {number_list(where)} in {share}, and the shortest sweep takes {shortest:,} "
        f"cycles. The bench printed ``FIGURE sweep_cycles {rtl['figures']['sweep_cycles']}``, "
        f"and sign-off's figure bench_sweep_cycles is "
        f"{data['report']['figures']['bench_sweep_cycles']:g}.")
    return lines


def latency_section(data, limits):
    rtl = data["rtl"]
    updates = {update[0]: update for update in rtl["updates"]}
    limit = limits["update_latency"]

    rows = []
    previous = None
    for index, complete, first, last in rtl["segments"]:
        update = updates.get(index)
        rows.append([index, first, last, f"{complete:,}",
                     f"{complete - previous:,}" if previous is not None else "",
                     f"{update[2]:,}" if update else "none",
                     f"{update[3]:,}" if update else "missed"])
        previous = complete

    worst = max(update[3] for update in rtl["updates"])
    worst_segments = sorted(index for index, update in updates.items() if update[3] == worst)
    others = sorted({update[3] for update in rtl["updates"] if update[3] != worst})
    missed = len(rtl["segments"]) - len(rtl["updates"])
    steps = {index for index, _, first, last in rtl["segments"] if last < first}
    verdict = "within" if worst <= limit else "over"

    lines = heading("3 Update latency", "=")
    lines += paragraph(
        "The update latency of a segment runs from the cycle in which its decision 831 is on "
        "the ports to the cycle in which its last estimate beat is accepted. The lag is in "
        "symbols at the decision flag and at decision 831, and Interval is the time since "
        "the previous segment completed. Each segment is listed below, with times in cycles "
        "of the run.")
    lines += table(["Segment", "Lag at flag", "Lag at 831", "Completes", "Interval", "Last beat",
                    "Latency"], rows)

    sentences = [
        f"All {len(rtl['segments'])} segments that completed at the ports were updated once "
        f"each, so the run has no missed update." if missed == 0 else
        f"{plural(missed, 'segment')} that completed at the ports got no update, against a "
        f"limit of {limits['missed_updates']}.",
        f"The largest latency, {worst:,} cycles, is {verdict} the limit of {limit:,} and "
        f"belongs to segment{'s' if len(worst_segments) > 1 else ''} "
        f"{number_list(worst_segments)}."]
    if set(worst_segments) <= steps:
        shortest = min(later[1] - earlier[1] for earlier, later in zip(rtl["segments"], rtl["segments"][1:]))
        sentences.append(
            f"The decision lag falls within each of them, so they complete as little as "
            f"{shortest:,} cycles after the segment before them.")
    if others:
        sentences.append(f"The other segments take {number_list(f'{value:,}' for value in others)} "
                         f"cycles.")
    sentences.append(
        f"The bench printed ``FIGURE update_latency {rtl['figures']['update_latency']}`` and "
        f"``FIGURE missed_updates {rtl['figures']['missed_updates']}``.")
    lines += paragraph(" ".join(sentences))
    return lines


def activity_section(data):
    report = data["report"]
    figures = report["figures"]
    activity = data["activity"]
    netlist = data["netlist"]
    annotated, needed, pins = report["annotated"]

    lines = heading("4 Activity for power", "=")
    lines += paragraph(
        f"Sign-off's power check takes its activity from the run {RUN_NAME}, which it "
        f"simulates again on the final netlist without cell delays, from time 0 to the end "
        f"of the run, with ``clk`` at {data['period_ns']:g} ns. It annotated {annotated:g}% of "
        f"{pins:,} pins ({needed:g}% needed) and computed the power in mode {report['mode']} "
        f"at corner {report['corner']}. The netlist run lasted {netlist['run']['cycles']:,} "
        f"cycles and printed the same {len(netlist['sweeps'])} sweeps and "
        f"{len(netlist['updates'])} updates as the RTL run. The power figures are listed "
        f"below.")
    lines += table(["Figure", "Value"],
                   [[label, f"{figures[name]:,.3f} {unit}" if unit == "mW"
                     else f"{figures[name]:,.0f} {unit}"]
                    for name, label, unit in POWER_FIGURES])
    total = figures["power_mw"]
    if all(abs(sum(figures[name] for name in names) - total) <= 0.001 * total
           for names in (POWER_PARTS, POWER_GROUPS)):
        lines += paragraph(
            "Internal, switching and leakage power add up to the total, and so do the four "
            "groups of cells from the clock network to the SRAM macros.")

    rows = []
    for unit in sorted(activity["units"], key=lambda name: -len(activity["units"][name][0])):
        flops, gates = activity["units"][unit]
        rows.append([UNIT_NAMES.get(unit, f"``{unit}``"), f"{len(flops):,}",
                     f"{mean(flops):.3f}" if flops else "", len(gates),
                     f"{100 * mean(gates):.1f}%" if gates else ""])
    lines += paragraph(
        "The activity that the check annotated is summarized below by unit. A toggle rate is "
        "the mean number of transitions of a flip-flop output in one ``clk`` cycle, so a "
        "register that changes in every cycle has 1.0. The enabled share of a clock gate is "
        "the number of transitions of its output over those of ``clk``.")
    lines += table(["Unit", "Flip-flops", "Toggle rate", "Clock gates", "Enabled share"], rows)
    lines += paragraph(
        f"Over all {len(activity['flops']):,} flip-flops the toggle rate is "
        f"{mean(activity['flops']):.3f}, over the {len(activity['logic']):,} outputs of logic "
        f"cells (pins X and Y) it is {mean(activity['logic']):.3f}, and the "
        f"{len(activity['gates'])} clock gates are enabled for "
        f"{100 * mean(activity['gates']):.1f}% of the cycles on average.")

    enables = activity["enables"]
    lines += paragraph("The share of the run for which each SRAM port was enabled is listed "
                       "below.")
    lines += table(["Macro", "Port A", "Port B"],
                   [[MACRO_NAMES.get(name, f"``{name}``"),
                     f"{100 * ports['A']:.1f}%" if "A" in ports else "",
                     f"{100 * ports['B']:.1f}%" if "B" in ports else ""]
                    for name, ports in sorted(enables.items(),
                                              key=lambda item: MACRO_NAMES.get(item[0], item[0]))])
    return lines


def comparison_section(number, before, after, label):
    def row(name, function, text):
        return [name, text(function(before)), text(function(after))]

    def power(name):
        return lambda data: data["report"]["figures"][name]

    lines = heading(f"{number} Before and after", "=")
    lines += paragraph(f"The run is compared below with {label}.")
    lines += table(
        ["Figure", "Before", "After"],
        [row("Longest sweep (cycles)", lambda data: data["rtl"]["figures"]["sweep_cycles"], str),
         row("Largest update latency (cycles)",
             lambda data: data["rtl"]["figures"]["update_latency"], lambda value: f"{value:,}"),
         row("Missed updates", lambda data: data["rtl"]["figures"]["missed_updates"], str),
         row("Sweeps logged", lambda data: len(data["rtl"]["sweeps"]), str),
         row("Register reads", lambda data: data["rtl"]["run"]["reads"], lambda value: f"{value:,}"),
         row("Run length (cycles)", lambda data: data["rtl"]["run"]["cycles"], lambda value: f"{value:,}"),
         row("Power (mW)", power("power_mw"), lambda value: f"{value:.3f}"),
         row("Clock network power (mW)", power("clock_power_mw"), lambda value: f"{value:.3f}"),
         row("Flip-flop toggle rate", lambda data: mean(data["activity"]["flops"]),
             lambda value: f"{value:.4f}"),
         row("Clock gate enabled share", lambda data: mean(data["activity"]["gates"]),
             lambda value: f"{100 * value:.2f}%")])

    # Activity by unit, before and after
    units = sorted(set(before["activity"]["units"]) | set(after["activity"]["units"]),
                   key=lambda name: -len(after["activity"]["units"].get(name, [[], []])[0]))

    def unit_cells(data, unit):
        flops, gates = data["activity"]["units"].get(unit, [[], []])
        return [f"{len(flops):,}", f"{mean(flops):.3f}" if flops else "", str(len(gates)),
                f"{100 * mean(gates):.1f}%" if gates else ""]

    lines += paragraph("The activity by unit of both runs is listed below, before and after.")
    lines += table(["Unit", "Flip-flops", "Toggle rate", "Gates", "Enabled", "Flip-flops",
                    "Toggle rate", "Gates", "Enabled"],
                   [[UNIT_NAMES.get(unit, f"``{unit}``")] + unit_cells(before, unit)
                    + unit_cells(after, unit) for unit in units])
    return lines


def unchecked_section(number, data):
    notes = [note[0].upper() + note[1:].rstrip(".") + "." for note in data["report"]["notes"]]
    lines = heading(f"{number} What was not checked", "=")
    lines += paragraph(
        "The figures hold for this run alone, with its fixed stimulus and ``est_ready`` as "
        "listed in section 1. A sweep that waits for ``est_ready`` is longer, and the stall "
        "runs of the testbench check those sweeps, not this record. The read cycle that the "
        "bench logs with each sweep is the cycle of the register read and not of the sweep "
        "boundary, so the log gives no boundary times. The accesses of the sweep log are "
        "part of the activity that the power figure uses.")
    if notes:
        lines += paragraph("The power check printed the notes below.")
        for note in notes:
            lines += textwrap.wrap(note, 76, initial_indent="* ", subsequent_indent="  ",
                                   break_on_hyphens=False, break_long_words=False)
        lines += [""]
    lines += paragraph(
        "This record comes from the lock, design, bench and power checks alone. Gate-level "
        "runs from random starts, coverage and mutants were not part of the run.")
    return lines


def write_report(run, commit, data, limits, output, before=None, before_label=None):
    lines = [
        ".. " + "-" * 76,
        f".. {output.name}   Generated: sweeps, latency and activity of the workload",
        ".. " + "-" * 76,
        f".. Generated by {TARGET or 'make sustained'} (scripts/sustained_report.py)",
        f".. from the output of run {run} at commit {commit}.",
        ".. Edits are lost when the report is generated again.",
        "",
    ]
    title = "Sustained Workload Run"
    lines += ["=" * len(title), title, "=" * len(title), ""]

    lines += run_section(run, commit, data, limits)
    lines += sweep_section(data, limits)
    lines += latency_section(data, limits)
    lines += activity_section(data)
    number = 5
    if before is not None:
        lines += comparison_section(number, before, data, before_label)
        number += 1
    lines += unchecked_section(number, data)

    staged = output.with_name(output.name + ".new")
    staged.write_text("\n".join(lines).rstrip() + "\n")
    staged.replace(output)


# ------------------------------------------------------------------------------
# Record of the 133 MHz grade
# ------------------------------------------------------------------------------

# Mean clk cycles a symbol of each stream, as the sign-off period makes them
GRADE_RATES = {"workload": 10.69, OWN_RATE_TEST: 12.39}
RATE_TOLERANCE = 0.01

GRADE_LABELS = {"workload": "Locked workload", OWN_RATE_TEST: "Own rate"}


def stream_rate(log, path):
    """Mean cycles a symbol between segments that complete at the same decision lag."""
    segments = log["segments"]
    intervals = [later[1] - earlier[1] for earlier, later in zip(segments, segments[1:])
                 if later[3] == earlier[3]]
    if not intervals:
        raise ReportError(f"{path}: no two successive segments complete at one lag")
    return mean(intervals) / SYMBOLS


def layout_of(path):
    """The DEF that the sign-off call read, with the start of its checksum."""
    try:
        inputs = json.loads(path.read_text())["inputs"]
        layouts = [f"{name} ({digest[:12]})" for name, digest in inputs.items() if name.endswith(".def")]
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise ReportError(f"{path}: cannot read the inputs of the sign-off call ({error!r})")
    if len(layouts) != 1:
        raise ReportError(f"{path}: {len(layouts)} layouts among the inputs, not one")
    return layouts[0]


def read_grade(folders):
    runs = {}
    for test, folder in folders.items():
        own = test == OWN_RATE_TEST
        data = read_run(folder, test=test, run_name=f"test={test}", bench_run=not own, power_run=f"+test={test}")
        data.update(test=test, folder=folder, layout=layout_of(folder / REPORT))
        data["rate"] = stream_rate(data["rtl"], data["rtl_log"])
        if abs(data["rate"] - GRADE_RATES[test]) > RATE_TOLERANCE:
            raise ReportError(f"{data['rtl_log']}: the stream runs at {data['rate']:.3f} cycles a symbol, "
                              f"not {GRADE_RATES[test]}")
        runs[test] = data
    periods = {data["period_ns"] for data in runs.values()}
    if len(periods) != 1:
        raise ReportError(f"the netlist runs have clk periods {sorted(periods)}")
    return runs


def microseconds(cycles, period_ns):
    return f"{cycles * period_ns / 1000:.2f}"


def shortest_interval(log):
    segments = log["segments"]
    return min(later[1] - earlier[1] for earlier, later in zip(segments, segments[1:]))


def grade_run_section(run, commit, runs):
    period_ns = next(iter(runs.values()))["period_ns"]
    workload, own = runs["workload"], runs[OWN_RATE_TEST]

    def row(label, function):
        return [label] + [function(runs[test]) for test in runs]

    def checks(data):
        statuses = data["report"]["checks"]
        return ", ".join(f"{name} {status}" for name, status in statuses.items())

    def length(data):
        cycles = data["rtl"]["run"]["cycles"]
        return f"{cycles:,} cycles, {cycles * period_ns / 1000:,.1f} us"

    def segments(data):
        count, updates = len(data["rtl"]["segments"]), len(data["rtl"]["updates"])
        return f"{count} completed, {updates} updated, {count - updates} missed"

    lines = heading("1 Runs", "=")
    lines += paragraph(
        f"The 133 MHz grade runs ``clk`` at {period_ns:g} ns, and its sustained figures come from two "
        f"runs of the testbench. The locked workload (``+test=workload``) streams a symbol every "
        f"{workload['rate']:.2f} cycles, the ATSC symbol rate at 115 MHz. At {period_ns:g} ns that is "
        f"{100 * (own['rate'] / workload['rate'] - 1):.0f}% faster than the symbol rate, so its "
        f"latency and power are upper bounds for the grade. The own-rate run (``+test=own_rate``) "
        f"streams the same segments, samples and decision lags at {own['rate']:.2f} cycles a symbol, "
        f"the ATSC symbol rate at {period_ns:g} ns, and gives the figures that the equalizer sees.")
    lines += paragraph(
        f"Each run was simulated on the RTL and, by sign-off's power check, on the grade's final "
        f"netlist. The locked workload is a run of the grade's bench, which the bench check runs. "
        f"The own-rate run belongs to the grade's second bench, which the coverage check runs on "
        f"the RTL. The power check simulated each run from its plusargs, in a sign-off call of "
        f"its own. Both calls are part of run {run} at commit {commit}, and are listed below.")
    lines += table(
        ["Item"] + [GRADE_LABELS[test] for test in runs],
        [row("Plusargs", lambda data: f"``+test={data['test']}``"),
         row("RTL log", lambda data: f"``{data['rtl_log'].relative_to(data['folder'])}``"),
         row("Checks", checks),
         row("Stream (cycles a symbol)", lambda data: f"{data['rate']:.2f}"),
         row("Length", length),
         row("Segments", segments),
         row("Lag steps (symbols)", lambda data: steps_text(lag_steps(data["rtl"]["segments"]))),
         row("Sweeps logged", lambda data: f"{len(data['rtl']['sweeps'])}"),
         row("Register reads", lambda data: f"{data['rtl']['run']['reads']:,}"),
         row("``est_ready``", lambda data: "held high" if data["rtl"]["run"]["held"] == 0
             else f"low for {data['rtl']['run']['held']:,} cycles")])
    return lines


def grade_results_section(runs, limits):
    period_ns = next(iter(runs.values()))["period_ns"]

    def row(label, limit, function):
        return [label, limit] + [function(data) for data in runs.values()]

    def latencies(data):
        return [update[3] for update in data["rtl"]["updates"]]

    def sweeps(data):
        return [cycles for _, _, cycles, _ in data["rtl"]["sweeps"]]

    lines = heading("2 Results", "=")
    lines += paragraph(
        f"The figures of both runs are listed below against the limits of the grade's sign-off "
        f"goals. A time in microseconds is the number of cycles at {period_ns:g} ns. Power is "
        f"sign-off's figure at the typical corner, from the activity of each run on the final "
        f"netlist.")
    lines += table(
        ["Figure", "Limit"] + [GRADE_LABELS[test] for test in runs],
        [row("Longest sweep (cycles)", f"{limits['sweep_cycles']:,}",
             lambda data: f"{data['rtl']['figures']['sweep_cycles']:,}"),
         row("Mean sweep (cycles)", "", lambda data: f"{mean(sweeps(data)):.1f}"),
         row("Largest update latency (cycles)", f"{limits['update_latency']:,}",
             lambda data: f"{data['rtl']['figures']['update_latency']:,}"),
         row("Largest update latency (us)", microseconds(limits["update_latency"], period_ns),
             lambda data: microseconds(data["rtl"]["figures"]["update_latency"], period_ns)),
         row("Smallest update latency (cycles)", "", lambda data: f"{min(latencies(data)):,}"),
         row("Missed updates", f"{limits['missed_updates']}",
             lambda data: f"{data['rtl']['figures']['missed_updates']}"),
         row("Shortest segment interval (cycles)", "",
             lambda data: f"{shortest_interval(data['rtl']):,}"),
         row("Total power (mW)", "", lambda data: f"{data['report']['figures']['power_mw']:.3f}")])

    workload, own = runs["workload"], runs[OWN_RATE_TEST]
    sentences = []
    for data in runs.values():
        figures = data["rtl"]["figures"]
        over = [name for name in FIGURES if figures[name] > limits[name]]
        if over:
            sentences.append(f"The {GRADE_LABELS[data['test']].lower()} run is over the limit of "
                             f"{number_list(over)}.")
    if not sentences:
        sentences.append("Both runs are within every limit.")
    steps = {index for index, _, first, last in workload["rtl"]["segments"] if last < first}
    late = sorted(index for index, _, _, latency in workload["rtl"]["updates"]
                  if latency == workload["rtl"]["figures"]["update_latency"])
    if late and set(late) <= steps and own["rtl"]["figures"]["update_latency"] < workload["rtl"]["figures"]["update_latency"]:
        sentences.append(
            f"In the locked workload the decision lag falls within segment{'s' if len(late) > 1 else ''} "
            f"{number_list(late)}, which then complete{'s' if len(late) == 1 else ''} soon enough after "
            f"the segment before to wait for the tracker, and take "
            f"{workload['rtl']['figures']['update_latency']:,} cycles. At the own rate no segment "
            f"waits, and every latency is {number_list(sorted({f'{value:,}' for value in (u[3] for u in own['rtl']['updates'])}))} cycles.")
    lines += paragraph(" ".join(sentences))
    return lines


def grade_sweep_section(runs):
    lines = heading("3 Sweeps", "=")
    lines += paragraph(
        "The cycles of every sweep of every updated segment are listed below for each run, with "
        "the ten sweeps of a segment in one row.")
    for data in runs.values():
        cycles = sweep_table(data["rtl"])
        rows = [[index] + [f"{value:,}" for value in cycles[index]] + [f"{sum(cycles[index]):,}"]
                for index in sorted(cycles)]
        lines += paragraph(f"{GRADE_LABELS[data['test']]}:")
        lines += table(["Segment"] + [f"Sweep {sweep}" for sweep in range(SWEEPS)] + ["Ten sweeps"], rows)
    return lines


def grade_latency_section(runs):
    period_ns = next(iter(runs.values()))["period_ns"]
    lines = heading("4 Update latency", "=")
    lines += paragraph(
        "The update latency of a segment runs from the cycle in which its decision 831 is on the "
        "ports to the cycle in which its last estimate beat is accepted. The lag is in symbols at "
        "the decision flag and at decision 831, Interval is the time since the previous segment "
        "completed, and times are in cycles of the run. The segments of each run are listed below.")
    for data in runs.values():
        updates = {update[0]: update for update in data["rtl"]["updates"]}
        rows = []
        previous = None
        for index, complete, first, last in data["rtl"]["segments"]:
            update = updates.get(index)
            rows.append([index, first, last, f"{complete:,}",
                         f"{complete - previous:,}" if previous is not None else "",
                         f"{update[3]:,}" if update else "missed",
                         microseconds(update[3], period_ns) if update else ""])
            previous = complete
        lines += paragraph(f"{GRADE_LABELS[data['test']]}:")
        lines += table(["Segment", "Lag at flag", "Lag at 831", "Completes", "Interval",
                        "Latency (cycles)", "Latency (us)"], rows)
    return lines


def grade_power_section(runs):
    period_ns = next(iter(runs.values()))["period_ns"]
    reports = [data["report"] for data in runs.values()]
    layouts = sorted({data["layout"] for data in runs.values()})

    lines = heading("5 Power", "=")
    lines += paragraph(
        f"Sign-off's power check simulated each run on the grade's final netlist without cell "
        f"delays, from time 0 to the end of the run, with ``clk`` at {period_ns:g} ns, and "
        f"computed the power in mode {reports[0]['mode']} at corner {reports[0]['corner']}. Its "
        f"layout was {number_list(layouts)}. The figures are listed below.")
    lines += table(
        ["Figure"] + [GRADE_LABELS[test] for test in runs],
        [[label] + [f"{data['report']['figures'][name]:,.3f} {unit}" if unit == "mW"
                    else f"{data['report']['figures'][name]:,.0f} {unit}" for data in runs.values()]
         for name, label, unit in POWER_FIGURES]
        + [["Annotated pins"] + [f"{data['report']['annotated'][0]:g}% of {data['report']['annotated'][2]:,}"
                                 for data in runs.values()]])

    def share(data):
        return mean(data["activity"]["gates"])

    lines += paragraph(
        "The activity that the check annotated is summarized below. A toggle rate is the mean "
        "number of transitions of an output in one ``clk`` cycle, and the enabled share of a "
        "clock gate is the number of transitions of its output over those of ``clk``.")
    lines += table(
        ["Activity"] + [GRADE_LABELS[test] for test in runs],
        [["Flip-flop toggle rate"] + [f"{mean(data['activity']['flops']):.4f}" for data in runs.values()],
         ["Logic output toggle rate"] + [f"{mean(data['activity']['logic']):.4f}" for data in runs.values()],
         ["Clock gate enabled share"] + [f"{100 * share(data):.2f}%" for data in runs.values()]]
        + [[f"{MACRO_NAMES.get(name, name)} port {port} enabled"]
           + [f"{100 * data['activity']['enables'].get(name, {}).get(port, 0.0):.1f}%" for data in runs.values()]
           for name, ports in sorted(runs["workload"]["activity"]["enables"].items(),
                                     key=lambda item: MACRO_NAMES.get(item[0], item[0]))
           for port in sorted(ports)])
    return lines


def grade_unchecked_section(runs):
    notes = sorted({note[0].upper() + note[1:].rstrip(".") + "."
                    for data in runs.values() for note in data["report"]["notes"]})
    lines = heading("6 What was not checked", "=")
    lines += paragraph(
        "The figures hold for these two runs alone, with their fixed stimulus and ``est_ready`` "
        "held high. The accesses of the sweep log are part of the activity of both runs. The "
        "own-rate run is judged by the coverage and mutants checks, which run the second bench, "
        "and not by the bench check. Sign-off does not count the second bench at a release, and "
        "its figures are not sign-off figures of the grade.")
    if notes:
        lines += paragraph("The power check printed the notes below.")
        for note in notes:
            lines += textwrap.wrap(note, 76, initial_indent="* ", subsequent_indent="  ",
                                   break_on_hyphens=False, break_long_words=False)
        lines += [""]
    lines += paragraph(
        "This record comes from the lock, design, bench, coverage and power checks alone. "
        "Gate-level runs from random starts and mutants were not part of the run.")
    return lines


def write_grade_report(run, commit, runs, limits, output):
    lines = [
        ".. " + "-" * 76,
        f".. {output.name}   Generated: sustained runs of the 133 MHz grade",
        ".. " + "-" * 76,
        f".. Generated by {TARGET or 'make sustained-133'} (scripts/sustained_report.py --own-rate)",
        f".. from the output of run {run} at commit {commit}.",
        ".. Edits are lost when the report is generated again.",
        "",
    ]
    title = "Sustained Runs of the 133 MHz Grade"
    lines += ["=" * len(title), title, "=" * len(title), ""]
    lines += grade_run_section(run, commit, runs)
    lines += grade_results_section(runs, limits)
    lines += grade_sweep_section(runs)
    lines += grade_latency_section(runs)
    lines += grade_power_section(runs)
    lines += grade_unchecked_section(runs)

    staged = output.with_name(output.name + ".new")
    staged.write_text("\n".join(lines).rstrip() + "\n")
    staged.replace(output)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

# The make call named in the report's header and table
TARGET = None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--before", type=Path)
    parser.add_argument("--before-label")
    parser.add_argument("--own-rate", type=Path, help="own-rate run of the 133 MHz grade")
    parser.add_argument("--target", help="make call that generates the report, where not the default")
    args = parser.parse_args()
    global TARGET
    TARGET = args.target

    try:
        if not re.fullmatch(r"\S+", args.commit):
            raise ReportError("no commit given")
        if not re.fullmatch(r"\S+", args.run):
            raise ReportError("no run given")
        if bool(args.before) != bool(args.before_label):
            raise ReportError("--before and --before-label go together")
        if args.own_rate:
            if args.before:
                raise ReportError("--before is not taken with --own-rate")
            runs = read_grade({"workload": args.dir, OWN_RATE_TEST: args.own_rate})
            write_grade_report(args.run, args.commit, runs, read_limits(GRADE_LIMITS), args.output)
            print(f"sustained_report: wrote {args.output}")
            return 0
        limits = read_limits()
        data = read_run(args.dir)
        before = read_run(args.before, with_log=False) if args.before else None
        write_report(args.run, args.commit, data, limits, args.output, before, args.before_label)
    except (ReportError, OSError) as error:
        print(f"sustained_report: {error}", file=sys.stderr)
        return 1
    print(f"sustained_report: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
