#!/usr/bin/env python3
"""Hand-off notes from the sign-off runs of every speed grade."""

import argparse
import hashlib
import json
import os
import sys
import tomllib

REPORTS = [
    "parasitics/SS.spef", "parasitics/TT.spef", "parasitics/FF.spef",
    "power/power.log", "power/instances.tsv",
    "ir/VDD.log", "ir/VSS.log", "ir/VDD.voltage.csv", "ir/VSS.voltage.csv",
]
CORNERS = ["SS", "TT", "FF"]
PENDING = "signoff/pending"

# What each macro is in the engine, for the power table
MACRO_ROLES = {"fakeram_256x128": "coefficient bank", "fakeregfile_32x46": "vector store"}


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


def sha256(path, skip=None):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        if skip is None:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        else:
            for line in stream:
                if not line.startswith(skip):
                    digest.update(line)
    return digest.hexdigest()


# Functional period of a grade in ps, as its configuration's modes set it
def configured_period(grade):
    path = f"signoff/{grade}.toml"
    if not os.path.isfile(path):
        fail(f"no configuration {path} for grade {grade}")
    modes = tomllib.load(open(path, "rb")).get("mode", [])
    periods = {str(mode.get("vars", {}).get("CORE_CLK_PERIOD_PS", "")) for mode in modes}
    if len(periods) != 1 or not periods.copy().pop():
        fail(f"{path} gives its modes no single CORE_CLK_PERIOD_PS")
    return float(periods.pop())


def frequency(period_ps):
    return f"{1000.0 / period_ps:.1f} GHz"


# Require a passing sign-off of exactly this database and layout, by this grade's configuration at its period,
# and the reports that the hand-off copies
def check_signoff(grade, signoff, odb, gds, reports):
    for name in ["report.json"] + (REPORTS if reports else []):
        if not os.path.isfile(os.path.join(signoff, name)):
            fail(f"{signoff}/{name} is missing; run the sign-off of grade {grade} first")
    report = json.load(open(os.path.join(signoff, "report.json")))
    if report.get("name") != grade:
        fail(f"{signoff} holds the sign-off of {report.get('name')}, not of grade {grade}")
    open_items = []
    if report.get("verdict") == "OPEN":
        open_items = tool_faults(grade, signoff, report)
    elif report.get("verdict") != "PASS":
        fail(f"{signoff} holds verdict {report.get('verdict')}, not PASS")
    for path in (odb, gds):
        judged = report.get("inputs", {}).get(path)
        if judged is None:
            fail(f"{signoff} did not judge {path}")
        if judged != sha256(path):
            fail(f"{path} is not the file that {signoff} judged")
    period = configured_period(grade)
    signed = report.get("figures", {}).get("period_ns")
    if signed is None or abs(signed * 1000.0 - period) > 0.01:
        fail(f"{signoff} signed off a period of {signed} ns, not the {period:g} ps of signoff/{grade}.toml")
    if open_items:
        print(f"handoff: {signoff} is open for grade {grade} at {period:g} ps on {odb} and {gds}, only on faults of the "
              f"sign-off command: {', '.join(key for key, _ in open_items)}")
    else:
        print(f"handoff: {signoff} passed grade {grade} at {period:g} ps on {odb} and {gds}")
    return report, period, open_items


# An open verdict is handed off only where every failed item has a pending row that names a fault of the command
def tool_faults(grade, signoff, report):
    rows = {}
    if os.path.isfile(PENDING):
        for line in open(PENDING):
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.strip().partition(" ")
                rows[key] = reason.strip()
    faults = []
    for check, result in report.get("checks", {}).items():
        if result.get("status") in ("pass", "na", "n/a", "not applicable"):
            continue
        failed = [entry["name"] for entry in result.get("items", []) if entry.get("status") not in ("pass", "na", "n/a")]
        if not failed:
            fail(f"{signoff} has check {check} at {result.get('status')} with no failed item")
        for name in failed:
            key = f"{grade}:{check}:{name}"
            reason = rows.get(key, "")
            if not reason.startswith("tool:"):
                fail(f"{signoff} is open on {key}, which {PENDING} does not list as a fault of the sign-off command")
            faults.append((key, reason))
    if not faults:
        fail(f"{signoff} holds verdict OPEN with no failed item")
    return faults


# Limits file that a grade's configuration includes
def configured_limits(grade):
    included = tomllib.load(open(f"signoff/{grade}.toml", "rb")).get("include", [])
    included = [included] if isinstance(included, str) else included
    limits = [path for path in included if path.endswith(".limits.toml")]
    if len(limits) != 1:
        fail(f"signoff/{grade}.toml includes {len(limits)} limits files, not one")
    return limits[0]


# The kit has one set of extraction rules, so every grade's sign-off must have extracted the same parasitics
def check_parasitics(grades):
    first = grades[0]
    for corner in CORNERS:
        digest = sha256(os.path.join(first["signoff"], "parasitics", f"{corner}.spef"), skip=b"*DATE")
        for other in grades[1:]:
            path = os.path.join(other["signoff"], "parasitics", f"{corner}.spef")
            if sha256(path, skip=b"*DATE") != digest:
                fail(f"{path} differs from the {corner} parasitics of grade {first['grade']}")
    if len(grades) > 1:
        print(f"handoff: the parasitics of every grade are equal at {', '.join(CORNERS)}")


def item(report, check, name):
    for entry in report["checks"][check]["items"]:
        if entry["name"] == name:
            return entry["text"]
    fail(f"sign-off report has no item {check}:{name}")


# Liberty power of each macro from the power report, and the addition from the limits
def macro_power(signoff, limits):
    added = tomllib.load(open(limits, "rb")).get("power", {}).get("macro_mw", {})
    if not added:
        fail(f"{limits} gives no power.macro_mw")
    rows = []
    with open(os.path.join(signoff, "power/instances.tsv")) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            if fields["cell"] in added:
                rows.append((fields["instance"], fields["cell"], float(fields["total_w"]) * 1e3, float(added[fields["cell"]])))
    if not rows:
        fail("the power report lists none of the macros")
    return sorted(rows), added


def power_section(grade):
    report, signoff, limits, period = grade["report"], grade["signoff"], grade["limits"], grade["period"]
    figures = report["figures"]
    rows, added = macro_power(signoff, limits)
    liberty_total = sum(row[2] for row in rows)
    added_total = sum(row[3] for row in rows)

    # The sign-off's macro power must be the Liberty figures plus the additions
    if abs(liberty_total + added_total - figures["macro_power_mw"]) > 0.01:
        fail(f"macro power {figures['macro_power_mw']:.3f} mW of {signoff} is not the Liberty {liberty_total:.3f} mW "
             f"plus the added {added_total:.3f} mW")

    shares = ", ".join(f"{value:g} mW a {MACRO_ROLES.get(cell, cell)} ({cell})" for cell, value in sorted(added.items()))
    lines = [
        f"Power and IR drop, grade {grade['grade']} at {frequency(period)} (estimates)",
        "",
        f"From {signoff}, copied to power/{grade['grade']}/ and ir/{grade['grade']}/.",
        "Every power and IR figure here is an estimate. The memories have abstract views with typical data only,",
        f"so each macro counts as its Liberty power plus the specification's figure at {frequency(period)}",
        f"({limits}):",
        f"  {shares}",
        "",
        f"  {'instance':28} {'cell':20} {'Liberty mW':>10} {'added mW':>9} {'total mW':>9}",
    ]
    for instance, cell, liberty, extra in rows:
        lines.append(f"  {instance:28} {cell:20} {liberty:10.3f} {extra:9.3f} {liberty + extra:9.3f}")
    lines += [
        f"  {'all macros':28} {'':20} {liberty_total:10.3f} {added_total:9.3f} {liberty_total + added_total:9.3f}",
        "",
        f"  power        {item(report, 'power', 'total')}",
        f"               of which {figures['macro_power_mw']:.2f} mW in the macros and {figures['leakage_power_mw']:.2f} mW leakage",
        f"  drop VDD     {item(report, 'ir', 'drop/VDD')}",
        f"  drop VSS     {item(report, 'ir', 'drop/VSS')}",
        "",
    ]
    return lines


def notes(grades, odb, run, views_period):
    first = grades[0]
    width = max(len(grade["grade"]) for grade in grades) + 2
    opened = [grade for grade in grades if grade["open"]]
    lines = [
        f"mct hand-off, run {run}",
        "",
        f"Built by 'make handoff' from {odb} (sha256 {first['report']['inputs'][odb]}).",
    ]
    if opened:
        lines += [
            f"The one layout is judged in {len(grades)} speed grades, each by its own configuration. It is NOT signed",
            "off: each sign-off below ended SIGNOFF OPEN on this database and GDS, and every item that failed is",
            "listed in signoff/pending as a fault of the sign-off command, with the check that stands in:",
            "",
        ]
        for grade in opened:
            for key, reason in grade["open"]:
                lines += [f"  {key}", f"    {reason}"]
        lines += ["", "Every other check of each sign-off passed:", ""]
    else:
        lines += [
            f"The one layout is signed off in {len(grades)} speed grades, each by its own configuration, and every",
            "sign-off below passed on this database and GDS:",
            "",
        ]
    lines += [
        f"  {'grade':{width}} {'frequency':9}  {'period':>7}  {'configuration':26} {'sign-off report':30} sign-off run",
    ]
    for grade in grades:
        name = grade["grade"]
        lines.append(f"  {name:{width}} {frequency(grade['period']):9}  {grade['period']:>4g} ps  {'signoff/' + name + '.toml':26} "
                     f"{'signoff_report_' + name + '.json':30} {grade['signoff']}")
    lines += [
        "",
        "MANIFEST.txt lists every file with its size, sha256 and the commit it came from.",
        "",
        "Files",
        "",
        "  mct.gds                  layout, a copy of the GDS that the sign-offs judged",
        "  mct.lef                  abstract for placement and routing at the top",
        "  mct.v                    netlist without physical-only cells",
        f"  mct_SS.spef, _TT, _FF    parasitics that the sign-offs timed, from grade {first['grade']}; the kit has one set",
        "                           of rules, and every grade's sign-off extracted the same",
        "  mct_SS.lib, _TT, _FF     timing views in functional mode, one session a corner, for every grade (below)",
    ]
    for grade in grades:
        lines.append(f"  {grade['grade'] + '_func.sdc':24} functional constraints of grade {grade['grade']} at "
                     f"{grade['period']:g} ps, resolved on the routed tree")
    lines += [
        "  mct_shift.sdc            scan shift constraints at 10 ns, resolved on the routed tree, for every grade",
        "  constraints/             constraints of each mode as written; func.sdc takes the functional period from",
        "                           the environment variable CORE_CLK_PERIOD_PS, in ps: "
        + ", ".join(f"{grade['period']:g} for {grade['grade']}" for grade in grades),
        "  timing/GRADE/            timing reports of each grade by mode and corner, with a summary",
        "  signoff_report_GRADE.json  report of each grade's sign-off run",
        "  power/GRADE/             power report of each grade's workload run, per instance",
        "  ir/GRADE/                static drop reports and node voltages per rail, for each grade",
        "",
        "Liberty views and speed grades",
        "",
        "One set of Liberty views serves every grade. The views hold setup and hold constraints, clock-to-output",
        "delays and the clock tree's delays, which do not depend on the functional period: views written from one",
        "database at 1000 ps and at 909 ps are equal but for the fifth decimal of one clock-tree figure, 0.0001 ps",
        f"at most. These were written with core_clk at {views_period:g} ps. Time the block at your grade's period,",
        "with that grade's resolved constraints (GRADE_func.sdc) for the port budgets.",
        "",
    ]
    for grade in grades:
        lines += power_section(grade)
    lines += [
        "The drop is static, with every M9 supply pin held at its ideal voltage, so the drop of the chip",
        "grid up to those pins comes on top. Glitch power is left out.",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--signoff", action="append", required=True, metavar="GRADE=FOLDER",
                        help="a grade and the folder of its sign-off run, one a grade")
    parser.add_argument("--reports", action="store_true")
    parser.add_argument("--limits", action="append", default=[], metavar="GRADE=FILE",
                        help="the grade's limits file; default the one that signoff/GRADE.toml includes")
    parser.add_argument("--views-period-ps", type=float, default=1000.0,
                        help="functional period at which the Liberty views were written")
    parser.add_argument("--run")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    limits = {}
    for entry in arguments.limits:
        grade, _, path = entry.partition("=")
        limits[grade] = path
    grades = []
    for entry in arguments.signoff:
        grade, _, signoff = entry.partition("=")
        if not grade or not signoff:
            fail(f"--signoff {entry} is not GRADE=FOLDER")
        report, period, open_items = check_signoff(grade, signoff, arguments.odb, arguments.gds,
                                                   arguments.reports or arguments.out)
        grades.append({"grade": grade, "signoff": signoff, "report": report, "period": period, "open": open_items,
                       "limits": limits.get(grade) or configured_limits(grade)})
    if arguments.reports or arguments.out:
        check_parasitics(grades)
    if arguments.out:
        if not arguments.run:
            fail("the notes need the run's name")
        text = notes(grades, arguments.odb, arguments.run, arguments.views_period_ps)
        with open(arguments.out, "w") as stream:
            stream.write(text)
        print(f"handoff: wrote {arguments.out}")


if __name__ == "__main__":
    main()
