#!/usr/bin/env python3
# ============================================================================
# correlate_slack.py
# Stage slack against sign-off slack, and stage margins
# ============================================================================
"""Global-route slack against sign-off slack, and the stage margins."""

import argparse
import math
import re
import sys
from pathlib import Path

STAGES = ["place", "cts", "groute", "route"]
HOLD_STAGES = ["cts", "groute", "route"]

# Setup slack that later repair spends by design, so that its loss by
# sign-off is no measure of the stage's estimate
SPENT_LATER = {("setup", "place"), ("setup", "cts")}

END_LINE = re.compile(
    r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
END_HEADER = re.compile(
    r"^(|(max|min)_delay/(setup|hold) group \S+( \S+)?|\s+Required\s+Actual|"
    r"Endpoint\s+Delay\s+Delay\s+Slack|-+)$")
MARGIN_LINE = re.compile(r"^set (setup|hold)_margin\((\w+)\)\s+(-?[\d.]+)\s*(?:;#\s*(.*\S))?\s*$")
LAYER_RC = re.compile(
    r"^set_layer_rc -(layer|via) (\S+)((?: -(?:resistance|capacitance) \S+)+)\s*$")
WIRE_RC = re.compile(r"^set_wire_rc -(signal|clock)(.*)$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_stage_endpoints(path):
    """Endpoint to slack in ps; the worst of all groups and scenes."""
    if not path.is_file():
        raise CheckError(f"missing stage report {path}")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = END_LINE.match(line)
        if match:
            name = match.group(1)
            slack = float(match.group(5))
            slacks[name] = min(slack, slacks.get(name, math.inf))
        elif not END_HEADER.match(line):
            raise CheckError(f"{path}:{number}: unparsed line: {line!r}")
    if not slacks:
        raise CheckError(f"{path}: no endpoints")
    return slacks


def read_signoff_endpoints(paths, delay):
    """Endpoint to slack in ps from sign-off timing tables (ns)."""
    slacks = {}
    for path in paths:
        if not path.is_file():
            raise CheckError(f"missing sign-off timing table {path}")
        count = 0
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] != "slack" or fields[1] != delay:
                continue
            if len(fields) < 6:
                raise CheckError(f"{path}:{number}: short slack line")
            name = fields[5]
            slack = float(fields[4]) * 1000.0
            slacks[name] = min(slack, slacks.get(name, math.inf))
            count += 1
        if count == 0:
            raise CheckError(f"{path}: no {delay} slack lines")
    return slacks


# Each margin carries its reason as a trailing comment on its line
def read_margins(path):
    margins = {"setup": {}, "hold": {}}
    reasons = {}
    for line in path.read_text().splitlines():
        match = MARGIN_LINE.match(line)
        if match:
            margins[match.group(1)][match.group(2)] = float(match.group(3))
            if not match.group(4):
                raise CheckError(f"{path}: {match.group(1)} margin of {match.group(2)} gives no reason")
            reasons[(match.group(1), match.group(2))] = match.group(4)
        elif re.match(r"^set (setup|hold)_margin", line):
            raise CheckError(f"{path}: unparsed margin line: {line}")
    for stage in STAGES:
        if stage not in margins["setup"]:
            raise CheckError(f"{path}: no setup margin for {stage}")
    for stage in HOLD_STAGES:
        if stage not in margins["hold"]:
            raise CheckError(f"{path}: no hold margin for {stage}")
    return margins, reasons


def read_layer_rc(path):
    rows = []
    for line in path.read_text().splitlines():
        match = LAYER_RC.match(line)
        if match:
            values = dict(re.findall(r"-(resistance|capacitance) (\S+)", match.group(3)))
            rows.append((match.group(2), values.get("resistance", "-"),
                         values.get("capacitance", "-")))
            continue
        match = WIRE_RC.match(line)
        if match:
            rows.append((f"wire ({match.group(1)})", match.group(2).strip(), ""))
    if not rows:
        raise CheckError(f"{path}: no set_layer_rc lines")
    return rows


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, math.ceil(share * len(ordered)) - 1))
    return ordered[index]


def worst_endpoints(slacks, count):
    ordered = sorted(slacks.items(), key=lambda item: item[1])
    if len(ordered) < count:
        raise CheckError(f"{len(ordered)} endpoints, fewer than {count}")
    return [name for name, _ in ordered[:count]]


def losses(first, second, names, sign=1):
    """Slack in first minus slack in second, for each name (sign -1: the
    other way round). Every name must be in both."""
    missing = [name for name in names if name not in first or name not in second]
    if missing:
        raise CheckError(f"{len(missing)} endpoints absent from a report, first {missing[0]}")
    return [sign * (first[name] - second[name]) for name in names]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reports", type=Path, required=True,
                        help="folder of the stages' *_endpoints_{setup,hold}.txt")
    parser.add_argument("--signoff", type=Path, required=True,
                        help="sign-off run folder, with timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--margins", type=Path, required=True,
                        help="flow script holding the stage margins")
    parser.add_argument("--layer-rc", type=Path, required=True)
    parser.add_argument("--count", type=int, default=1000)
    parser.add_argument("--within", type=float, default=30.0)
    parser.add_argument("--share", type=float, default=0.90)
    parser.add_argument("--wns", type=float, default=20.0)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        margins, reasons = read_margins(args.margins)
        rc_rows = read_layer_rc(args.layer_rc)
        signoff_setup = read_signoff_endpoints(
            [args.signoff / "timing/func/SS/sta.tsv"], "max")
        signoff_hold = read_signoff_endpoints(
            [args.signoff / "timing/func/FF/sta.tsv",
             args.signoff / "timing/shift/FF/sta.tsv"], "min")
        setup = {stage: read_stage_endpoints(args.reports / f"{stage}_endpoints_setup.txt")
                 for stage in STAGES}
        hold = {stage: read_stage_endpoints(args.reports / f"{stage}_endpoints_hold.txt")
                for stage in HOLD_STAGES}
        worst_setup = worst_endpoints(signoff_setup, args.count)
        correlation = losses(setup["groute"], signoff_setup, worst_setup)
        setup_loss = {stage: losses(signoff_setup, setup[stage],
                                    worst_endpoints(setup[stage], args.count), sign=-1)
                      for stage in STAGES}
        hold_loss = {stage: losses(signoff_hold, hold[stage],
                                   worst_endpoints(hold[stage], args.count), sign=-1)
                     for stage in HOLD_STAGES}
    except (CheckError, OSError, ValueError) as error:
        print(f"correlate_slack: FAIL: {error}")
        return 1

    # RC table
    lines.append("Wire R (kohm/um) and C (fF/um) used before routing")
    lines.append(f"{'layer':<16} {'resistance':>12} {'capacitance':>12}")
    for layer, resistance, capacitance in rc_rows:
        lines.append(f"{layer:<16} {resistance:>12} {capacitance:>12}")
    lines.append("")

    # Correlation
    differences = correlation
    within = sum(1 for value in differences if abs(value) <= args.within)
    share = within / len(differences)
    wns_groute = min(setup["groute"].values())
    wns_signoff = min(signoff_setup.values())
    wns_difference = wns_groute - wns_signoff
    lines.append(f"Global-route setup slack against sign-off (func, SS), "
                 f"{args.count} worst sign-off endpoints")
    lines.append(f"within {args.within:.0f} ps      {within} of {len(differences)} "
                 f"({100 * share:.1f}%, at least {100 * args.share:.0f}%)")
    lines.append(f"difference      mean {sum(differences) / len(differences):+.1f} ps, "
                 f"min {min(differences):+.1f}, max {max(differences):+.1f}")
    lines.append(f"WNS             global route {wns_groute:.1f} ps, sign-off "
                 f"{wns_signoff:.1f} ps, difference {wns_difference:+.1f} "
                 f"(at most {args.wns:.0f})")
    if share < args.share:
        failures.append(f"correlation: {100 * share:.1f}% within {args.within:.0f} ps")
    if abs(wns_difference) > args.wns:
        failures.append(f"correlation: WNS differs by {wns_difference:+.1f} ps")
    lines.append("")

    # Margin table
    lines.append("Margin table: slack lost from each stage to sign-off in ps, over the "
                 f"{args.count} worst endpoints of each stage and check; 'failed' counts "
                 "endpoints that met the stage's margin and fail at sign-off")
    lines.append(f"{'check':<6} {'stage':<7} {'margin':>7} {'WNS':>8} {'WNS so':>8} "
                 f"{'mean':>7} {'p99':>7} {'max':>7} {'failed':>7} {'covered':>8}")
    for kind, table, stage_slacks, signoff_slacks, stages in (
            ("setup", setup_loss, setup, signoff_setup, STAGES),
            ("hold", hold_loss, hold, signoff_hold, HOLD_STAGES)):
        for stage in stages:
            values = table[stage]
            margin = margins[kind][stage]
            worst_loss = max(values)
            failed = [name for name, slack in stage_slacks[stage].items()
                      if slack >= margin and name in signoff_slacks and signoff_slacks[name] < 0]
            covered = "yes" if margin >= worst_loss else "no"
            lines.append(
                f"{kind:<6} {stage:<7} {margin:7.1f} {min(stage_slacks[stage].values()):8.1f} "
                f"{min(signoff_slacks.values()):8.1f} {sum(values) / len(values):+7.1f} "
                f"{percentile(values, 0.99):+7.1f} {worst_loss:+7.1f} {len(failed):7d} "
                f"{covered:>8}")
            if covered == "no" and (kind, stage) not in SPENT_LATER:
                failures.append(f"margin: {kind} {stage} margin {margin:.0f} ps under "
                                f"a measured loss of {worst_loss:.1f} ps")
            if failed:
                failures.append(f"margin: {len(failed)} {kind} endpoints met the {stage} "
                                f"margin and fail at sign-off, first {failed[0]}")
    lines.append("'covered': the margin is at least the largest loss ('max'). Placement and "
                 "tree setup slack is spent on purpose later, so those two are judged by "
                 "'failed' alone")
    lines.append("")
    lines.append("Reasons for the margins")
    for kind, stages in (("setup", STAGES), ("hold", HOLD_STAGES)):
        for stage in stages:
            lines.append(f"{kind:<6} {stage:<7} {margins[kind][stage]:5.0f} ps  "
                         f"{reasons[(kind, stage)]}")
    lines.append("")

    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append(f"correlate_slack: {'FAIL' if failures else 'PASS'}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
