"""Hold loss per stage at FF"""

import argparse
import json
import math
import os
import re
import sys

STAGES = ["cts", "global_route", "detail_route", "final", "eco"]
PAIRS = [("cts", "global_route"), ("global_route", "detail_route"), ("detail_route", "final"), ("final", "eco")]
CLASSES = ["functional", "scan", "memory", "port"]
THRESHOLDS = [0, 5, 10, 15]
TOLERANCE_PS = 0.5
# A stage times both corners in one session, where an input port's reference for the mean clock arrival moved
# a path from scan_in by 0.3 ps in r18 against the one-corner session here
STAGE_TOLERANCE_PS = 0.5


def fail(message):
    print(f"holdstages: FAIL {message}")
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def read_table(path):
    table = {}
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in CLASSES:
            fail(f"{path}:{number}: unparsed line {line[:120]}")
        try:
            slack = float(fields[2])
        except ValueError:
            fail(f"{path}:{number}: no slack in {line[:120]}")
        table[fields[0]] = (fields[1], slack, fields[3], fields[4].split(" "))
    if not table:
        fail(f"{path} holds no endpoint")
    return table


def read_pins(path):
    pins = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path}:{number}: unparsed line {line[:120]}")
        pins[fields[0]] = (fields[1], fields[2])
    if not pins:
        fail(f"{path} holds no pin")
    return pins


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def path_change(path, later, earlier):
    """Return None when every cell and net of the later path is in the earlier database, else the reason"""
    for pin in path:
        if pin not in earlier:
            return "added"
        if later[pin][1] != earlier[pin][1]:
            return "resized"
    for driver, load in zip(path, path[1:]):
        if instance(driver) != instance(load) and earlier[driver][0] != earlier[load][0]:
            return "added"
    return None


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def compare(first, second, tables, pins, top, near):
    """Loss of hold slack from the first view to the second, by class of the second's worst path"""
    rows = []
    worst = {}
    worst_near = {}
    for name in CLASSES + ["all"]:
        kept = []
        excluded = {"added": 0, "resized": 0, "missing": 0}
        for endpoint, (klass, slack, start, path) in tables[second].items():
            if name != "all" and klass != name:
                continue
            if endpoint not in tables[first]:
                excluded["missing"] += 1
                continue
            reason = path_change(path, pins[second], pins[first])
            if reason:
                excluded[reason] += 1
                continue
            kept.append((tables[first][endpoint][1] - slack, endpoint, tables[first][endpoint][1], slack))
        at_first = [slack for klass, slack, _, _ in tables[first].values() if name in ("all", klass)]
        at_second = [slack for klass, slack, _, _ in tables[second].values() if name in ("all", klass)]
        if not at_second:
            continue
        losses = [entry[0] for entry in kept]
        close = [entry for entry in kept if entry[2] < near]
        close_losses = [entry[0] for entry in close]
        row = {
            "class": name,
            "endpoints": len(kept),
            "excluded": excluded,
            "worst": max(losses) if losses else float("nan"),
            "p999": percentile(losses, 0.999) if losses else float("nan"),
            "p99": percentile(losses, 0.99) if losses else float("nan"),
            "median": percentile(losses, 0.5) if losses else float("nan"),
            "near": len(close),
            "near_worst": max(close_losses) if close_losses else float("nan"),
            "near_p99": percentile(close_losses, 0.99) if close_losses else float("nan"),
            "worst_first": min(at_first) if at_first else float("nan"),
            "worst_second": min(at_second),
            "below": [sum(1 for slack in at_first if slack < limit) for limit in THRESHOLDS],
        }
        rows.append(row)
        if name != "all":
            worst[name] = sorted(kept, reverse=True)[:top]
            worst_near[name] = sorted(close, reverse=True)[:top]
    return rows, worst, worst_near


def figure(value, width):
    return f"{'-':>{width}}" if math.isnan(value) else f"{value:>{width}.2f}"


def format_rows(title, first, second, rows):
    lines = [title, ""]
    head = (f"{'class':<11} {'kept':>6} {'added':>6} {'resized':>7} {'worst':>7} {'p99.9':>7} {'p99':>7} "
            f"{'median':>7} {'near':>5} {'worst':>6} {'p99':>6} {'min ' + first[:6]:>11} {'min ' + second[:6]:>11} "
            + " ".join(f"{'<' + str(limit):>5}" for limit in THRESHOLDS))
    lines.append(head)
    for row in rows:
        excluded = row["excluded"]
        lines.append(
            f"{row['class']:<11} {row['endpoints']:>6} {excluded['added'] + excluded['missing']:>6} "
            f"{excluded['resized']:>7} {figure(row['worst'], 7)} {figure(row['p999'], 7)} {figure(row['p99'], 7)} "
            f"{figure(row['median'], 7)} {row['near']:>5} {figure(row['near_worst'], 6)} {figure(row['near_p99'], 6)} "
            f"{figure(row['worst_first'], 11)} {figure(row['worst_second'], 11)} "
            + " ".join(f"{count:>5}" for count in row["below"]))
    lines.append("")
    return lines


def format_worst(first, second, worst, count, label=""):
    lines = []
    for name in CLASSES:
        entries = worst.get(name, [])[:count]
        if not entries:
            continue
        lines.append(f"Largest loss{label}, {name}, {first} to {second}, loss and slacks before and after (ps)")
        for loss, endpoint, slack_first, slack_second in entries:
            lines.append(f"  {loss:6.2f}  {slack_first:7.2f} {slack_second:7.2f}  {endpoint}")
        lines.append("")
    return lines


def check_signoff(work, report):
    """Compare the worst hold at FF of each sign-off mode with the sign-off's figure"""
    if not os.path.isfile(report):
        fail(f"no sign-off report {report}")
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    lines = []
    for mode in ("func", "shift"):
        key = f"hold_slack_{mode}_FF_ns"
        if key not in figures:
            fail(f"{report} has no figure {key}")
        expected = 1000.0 * float(figures[key])
        text = read_lines(os.path.join(work, f"{mode}.txt"))
        if len(text) != 1 or not text[0].startswith("worst "):
            fail(f"{work}/{mode}.txt: unparsed {text[:1]}")
        measured = float(text[0].split()[1])
        verdict = "PASS" if abs(measured - expected) <= TOLERANCE_PS else "FAIL"
        line = (f"Sign-off mode {mode} at FF: worst hold {measured:.2f} ps here, {expected:.2f} ps in the sign-off "
                f"report, {verdict} within {TOLERANCE_PS} ps")
        print(f"holdstages: {line}")
        lines.append(line)
        if verdict == "FAIL":
            fail(f"mode {mode}: worst hold {measured:.2f} ps against the sign-off's {expected:.2f} ps")
    return lines


def check_stages(flow, tables, stages):
    """Compare each stage's worst hold with the fast-corner figure that the stage reported after its repair"""
    lines = []
    for stage in stages:
        path = os.path.join(flow, "reports", f"{stage}.txt")
        reported = None
        for line in read_lines(path):
            match = re.search(r"\bfast hold wns (-?[\d.]+) ", line)
            if match:
                reported = float(match.group(1))
        if reported is None:
            fail(f"{path} has no fast hold figure")
        measured = min(entry[1] for entry in tables[stage].values())

        # Compare the ECO stage only for the record, since it reported on the flow's own extraction
        if stage == "eco":
            line = (f"Stage eco: worst hold {measured:.2f} ps on the sign-off extraction, {reported:.1f} ps reported "
                    "by the stage on the flow's extraction")
        else:
            verdict = "PASS" if abs(measured - reported) <= STAGE_TOLERANCE_PS else "FAIL"
            line = (f"Stage {stage}: worst hold {measured:.2f} ps here, {reported:.1f} ps reported by the stage, "
                    f"{verdict} within {STAGE_TOLERANCE_PS} ps")
            if verdict == "FAIL":
                print(f"holdstages: {line}")
                fail(f"stage {stage} does not reproduce its own hold figure")
        print(f"holdstages: {line}")
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stages", default=",".join(STAGES))
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--excerpt-top", type=int, default=10)
    parser.add_argument("--near", type=float, default=25.0)
    arguments = parser.parse_args()
    stages = arguments.stages.split(",")
    if "eco" not in stages or any(stage not in STAGES for stage in stages):
        fail(f"stages {arguments.stages} must be among {','.join(STAGES)} and hold eco")

    # Read every stage's table and pins
    tables = {}
    pins = {}
    for stage in stages:
        tables[stage] = read_table(os.path.join(arguments.work, f"{stage}.tsv"))
        pins[stage] = read_pins(os.path.join(arguments.work, f"{stage}_pins.tsv"))
        print(f"holdstages: {stage}, {len(tables[stage])} endpoints, {len(pins[stage])} pins")
    counts = {stage: len(tables[stage]) for stage in stages}
    if len(set(counts.values())) != 1:
        print(f"holdstages: endpoint counts differ between stages {counts}")

    # Compare each stage with the sign-off view, then each stage with the next
    sources = {
        "cts": "cts.odb, placement estimates",
        "global_route": "global_route.odb, global-route estimates",
        "detail_route": "detail_route.odb, spef/detail_route.spef",
        "final": "final.odb, spef/final.spef",
        "eco": f"eco.odb, {arguments.spef}",
    }
    header = [
        f"Hold slack at FF per endpoint, stage by stage, run {arguments.run}, from scripts/hold_stages.tcl and "
        "scripts/hold_stages.py",
        f"Databases and parasitics of {arguments.flow}, by stage:",
        *[f"  {stage:<13} {sources[stage]}" for stage in stages],
        "Constraints mct.sdc and scan.sdc with scan_en free and the clocks propagated, FF libraries only.",
        "Loss is the stage's slack less the later view's on endpoints whose later worst path has the same cells, "
        "masters and nets in the earlier",
        "database. Added counts endpoints whose path gained a cell or net, resized those with a changed master. "
        "Percentiles are",
        f"nearest rank. Near gives the kept endpoints below {arguments.near:g} ps at the earlier view, with their "
        "worst and 99th-percentile loss.",
        "Minimum slacks and the counts below 0, 5, 10 and 15 ps are over every endpoint of the class at each view. "
        "All in ps.",
        "",
    ]
    full = list(header)
    excerpt = list(header)
    signoff_lines = check_signoff(arguments.work, arguments.report) + check_stages(arguments.flow, tables, stages)
    full += signoff_lines + [""]
    excerpt += signoff_lines + [""]

    summary = []
    comparisons = [(stage, "eco", f"{stage} against the sign-off view") for stage in stages if stage != "eco"]
    comparisons = [(first, second, title + (", the ECO stage's loss" if first == "final" else ""))
                   for first, second, title in comparisons]
    comparisons += [(first, second, f"{first} to {second}") for first, second in PAIRS
                    if first in stages and second in stages and second != "eco"]
    for first, second, title in comparisons:
        rows, worst, worst_near = compare(first, second, tables, pins, arguments.top, arguments.near)
        lines = format_rows(f"Loss, {title}", first, second, rows)
        full += lines + format_worst(first, second, worst, arguments.top)
        full += format_worst(first, second, worst_near, arguments.top, f" below {arguments.near:g} ps")
        excerpt += lines
        if (first, second) == ("final", "eco"):
            excerpt += format_worst(first, second, worst, arguments.excerpt_top)
        for row in rows:
            summary.append(f"{first}->{second} {row['class']} worst {row['worst']:.2f} p99 {row['p99']:.2f} "
                           f"near {row['near']} worst {row['near_worst']:.2f} p99 {row['near_p99']:.2f} "
                           f"kept {row['endpoints']}")
            print(f"holdstages: {summary[-1]}")

    # Write the full tables and the excerpt
    with open(os.path.join(arguments.work, "tables.txt"), "w") as handle:
        handle.write("\n".join(full) + "\n")
    if len(excerpt) >= 200:
        fail(f"excerpt of {len(excerpt)} lines, more than 200")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(excerpt) + "\n")
    print(f"holdstages: wrote {arguments.work}/tables.txt and {arguments.out}")


if __name__ == "__main__":
    main()
