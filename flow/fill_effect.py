#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# fill_effect.py   Worst slack by group without and with fill
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from path_report import GROUP_SETS, NS, ReportError, json_checks, read_summary, table  # noqa: E402

CORNERS = ("slow", "fast")
VARIANTS = ("none", "filled")

# A change of total capacitance below this share means that the extraction
# did not see the fill, which can never be a result.
LEAST_CHANGE = 0.001


def read_extraction(path):
    text = path.read_text()
    nominal = re.search(r"^extract: (\d+) nets, (\d+) capacitors, (\d+\.\d+) pF nominal$", text, re.M)
    corners = dict(re.findall(r"^extract: (slow|fast) +(\d+\.\d+) pF in ", text, re.M))
    if not nominal or set(corners) != set(CORNERS):
        raise ReportError(f"{path}: no totals of the extraction")
    return {
        "nets": int(nominal.group(1)),
        "capacitors": int(nominal.group(2)),
        "nominal": float(nominal.group(3)),
        **{corner: float(value) for corner, value in corners.items()},
    }


def endpoint_slacks(entry):
    slacks = {}
    for source in entry["files"]:
        for check in json_checks(source):
            try:
                endpoint, slack = check["endpoint"], check["slack"] * NS
            except (KeyError, TypeError) as error:
                raise ReportError(f"{source}: cannot parse a path ({error!r})")
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if len(slacks) == 0:
        raise ReportError(f"{entry['files'][0]}: no path")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    try:
        extraction = {variant: read_extraction(args.dir / variant / "extract.log") for variant in VARIANTS}
        summaries = {(variant, corner): read_summary(args.dir / variant / corner / "summary.txt")
                     for variant in VARIANTS for corner in CORNERS}
        for (variant, corner), summary in summaries.items():
            if summary["corner"] != corner or summary["parasitics"][0] != "spef":
                raise ReportError(f"{args.dir / variant / corner}: not timed at {corner} on "
                                  f"extracted parasitics")
        group_set = summaries["none", "slow"]["group_set"]
        if any(summary["group_set"] != group_set for summary in summaries.values()):
            raise ReportError("the variants were timed with other group sets")

        before, after = extraction["none"], extraction["filled"]
        if before["nets"] != after["nets"]:
            raise ReportError(f"{before['nets']} nets extracted without fill, {after['nets']} with it")
        change = after["nominal"] - before["nominal"]
        if abs(change) < LEAST_CHANGE * before["nominal"]:
            raise ReportError(f"the total capacitance moved by {change:+.3f} pF with the fill, so "
                              f"the extraction did not see it")

        rows = []
        for group, (title, _, _) in GROUP_SETS[group_set].items():
            setup = [endpoint_slacks(summaries[variant, "slow"]["groups"][group]) for variant in VARIANTS]
            hold = [endpoint_slacks(summaries[variant, "fast"]["groups"][group]) for variant in VARIANTS]
            if set(setup[0]) != set(setup[1]):
                raise ReportError(f"group {group} has other setup endpoints with the fill")
            loss, endpoint = min((setup[1][end] - setup[0][end], end) for end in setup[0])
            worst = [min(slacks.values()) for slacks in setup]
            least = [min(slacks.values()) for slacks in hold]
            rows.append([title, f"{worst[0]:+.3f}", f"{worst[1]:+.3f}", f"{worst[1] - worst[0]:+.3f}",
                         f"{loss:+.3f}", endpoint, f"{least[0]:+.3f}", f"{least[1]:+.3f}",
                         f"{least[1] - least[0]:+.3f}"])
    except (ReportError, OSError) as error:
        print(f"fill_effect: {error}", file=sys.stderr)
        return 1

    lines = [
        f"layout without fill  {summaries['none', 'slow']['def']}",
        f"layout with fill     {summaries['filled', 'slow']['def']}",
        f"capacitance          {before['nominal']:.3f} pF without fill, {after['nominal']:.3f} pF "
        f"with it ({change:+.3f} pF, {100 * change / before['nominal']:+.2f}%), nominal",
        f"                     slow {before['slow']:.3f} to {after['slow']:.3f} pF, "
        f"fast {before['fast']:.3f} to {after['fast']:.3f} pF",
        f"capacitors           {before['capacitors']} without fill, {after['capacitors']} with it",
        "",
    ]
    lines += table(["Group", "Setup", "Setup, fill", "Change", "Largest loss", "At endpoint",
                    "Hold", "Hold, fill", "Change"], rows)
    text = "\n".join(lines) + "\n"
    args.output.write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
