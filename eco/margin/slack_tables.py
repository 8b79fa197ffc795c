#!/usr/bin/env python3
"""Slack tables of the margin ECO.

correlate: compare the stage's hold slack on the start database with the sign-off's, session by session, at
every endpoint that signs off below the watch bound at SS or FF in either mode, and fail unless they agree within
the allowed difference. Writes the table and the worst difference.

select: list every hold endpoint of the stage's tables below the target plus the worst difference, with the
session that gives its worst slack, and write the worst setup and hold of each path group and session.

A session is GRADE:MODE:CORNER. The stage's tables are TSV files with check, group, slack_ps, endpoint and
startpoint; the sign-off's are the sta.tsv files of its timing folder (slack rows in ns).
"""
import argparse
import os
import sys


def fail(message):
    print(f"margin: FAIL {message}")
    sys.exit(1)


def read_stage(path):
    """Return {(check, endpoint): (slack_ps, group, startpoint)}, the worst over path groups."""
    if not os.path.isfile(path):
        fail(f"no stage table {path}")
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["check", "group", "slack_ps", "endpoint", "startpoint"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] not in ("setup", "hold"):
                fail(f"{path}:{number}: unreadable line {line.strip()!r}")
            check, group, slack, endpoint, start = fields
            try:
                value = float(slack)
            except ValueError:
                fail(f"{path}:{number}: slack {slack!r} is no number")
            key = (check, endpoint)
            if key not in table or value < table[key][0]:
                table[key] = (value, group, start)
    if not any(check == "hold" for check, _ in table) or not any(check == "setup" for check, _ in table):
        fail(f"{path}: no hold or no setup endpoint")
    return table


def read_signoff(path):
    """Return {endpoint: (hold_ps, startpoint)} from the sign-off's slack rows, the worst over rows."""
    if not os.path.isfile(path):
        fail(f"no sign-off table {path}")
    table = {}
    rows = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 2 or fields[1] != "min":
                continue
            if len(fields) < 7:
                fail(f"{path}:{number}: unreadable slack row {line.strip()!r}")
            try:
                value = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: slack {fields[4]!r} is no number")
            rows += 1
            endpoint, start = fields[5], fields[6]
            if endpoint not in table or value < table[endpoint][0]:
                table[endpoint] = (value, start)
    if not rows:
        fail(f"{path}: no hold slack rows")
    return table


def session_name(session):
    parts = session.split(":")
    if len(parts) != 3 or parts[2] not in ("SS", "TT", "FF") or parts[1] not in ("func", "shift"):
        fail(f"session {session!r} is not GRADE:MODE:CORNER")
    return parts


def correlate(args):
    rows = []
    for entry in args.pair:
        if "=" not in entry or entry.count(",") != 1:
            fail(f"--pair {entry!r} is not SESSION=STAGE_TSV,SIGNOFF_STA_TSV")
        session, paths = entry.split("=", 1)
        stage_path, signoff_path = paths.split(",")
        session_name(session)
        stage = read_stage(stage_path)
        signoff = read_signoff(signoff_path)
        watched = [(value, endpoint, start) for endpoint, (value, start) in signoff.items() if value < args.watch_ps]
        for value, endpoint, start in sorted(watched):
            key = ("hold", endpoint)
            if key not in stage:
                fail(f"{session}: the stage has no hold slack at {endpoint}")
            own = stage[key][0]
            rows.append((session, endpoint, start, value, own, own - value))
    if not rows:
        fail(f"no endpoint signs off below {args.watch_ps} ps in the sessions given")
    worst = max(abs(row[5]) for row in rows)
    with open(args.out, "w") as handle:
        handle.write(f"# Hold slack of the stage against the sign-off's at every endpoint below {args.watch_ps} ps (ps)\n")
        handle.write("session\tendpoint\tstartpoint\tsignoff_ps\tstage_ps\tdifference_ps\n")
        for session, endpoint, start, value, own, difference in rows:
            handle.write(f"{session}\t{endpoint}\t{start}\t{value:.2f}\t{own:.2f}\t{difference:+.2f}\n")
    with open(args.worst, "w") as handle:
        handle.write(f"{worst:.2f}\n")
    sessions = sorted({row[0] for row in rows})
    for session in sessions:
        mine = [row for row in rows if row[0] == session]
        top = max(mine, key=lambda row: abs(row[5]))
        print(f"margin: correlation {session}: {len(mine)} endpoints below {args.watch_ps} ps, largest difference "
              f"{top[5]:+.2f} ps at {top[1]}")
    lowest = min(rows, key=lambda row: row[3])
    print(f"margin: correlation lowest sign-off hold {lowest[3]:.2f} ps at {lowest[1]} ({lowest[0]}), stage {lowest[4]:.2f} ps")
    if worst > args.allowed_ps:
        fail(f"the stage's hold differs from the sign-off's by {worst:.2f} ps, more than {args.allowed_ps} ps "
             f"({len(rows)} rows in {args.out})")
    print(f"margin: correlation PASS {len(rows)} rows over {len(sessions)} sessions, worst difference {worst:.2f} ps "
          f"(allowed {args.allowed_ps} ps)")


def select(args):
    with open(args.worst) as handle:
        difference = float(handle.read().strip())
    bound = args.target_ps + difference
    below = {}
    groups = {}
    for entry in args.table:
        if "=" not in entry:
            fail(f"--table {entry!r} is not SESSION=STAGE_TSV")
        session, path = entry.split("=", 1)
        session_name(session)
        stage = read_stage(path)
        for (check, endpoint), (value, group, start) in stage.items():
            key = (session, check, group)
            if key not in groups or value < groups[key][0]:
                groups[key] = (value, endpoint)
            if check == "hold" and value < bound:
                if endpoint not in below or value < below[endpoint][0]:
                    below[endpoint] = (value, session, start)
    with open(args.groups, "w") as handle:
        handle.write("session\tcheck\tgroup\tworst_ps\tendpoint\n")
        for (session, check, group), (value, endpoint) in sorted(groups.items()):
            handle.write(f"{session}\t{check}\t{group}\t{value:.2f}\t{endpoint}\n")
    with open(args.out, "w") as handle:
        for endpoint, (value, session, start) in sorted(below.items(), key=lambda item: item[1][0]):
            handle.write(f"{endpoint}\t{value:.2f}\t{session}\t{start}\n")
    for check in ("setup", "hold"):
        worst = min((value, endpoint, session) for (session, kind, _), (value, endpoint) in groups.items() if kind == check)
        print(f"margin: {args.label} worst {check} {worst[0]:.2f} ps at {worst[1]} ({worst[2]})")
    print(f"margin: {args.label} {len(below)} hold endpoints below {bound:.2f} ps "
          f"(target {args.target_ps} ps and correlation difference {difference:.2f} ps)")
    for endpoint, (value, session, start) in sorted(below.items(), key=lambda item: item[1][0]):
        print(f"margin: {args.label} below: {endpoint} {value:.2f} ps ({session}, from {start})")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("correlate")
    one.add_argument("--pair", action="append", required=True, help="SESSION=STAGE_TSV,SIGNOFF_STA_TSV")
    one.add_argument("--watch-ps", type=float, required=True)
    one.add_argument("--allowed-ps", type=float, required=True)
    one.add_argument("--out", required=True)
    one.add_argument("--worst", required=True)
    two = commands.add_parser("select")
    two.add_argument("--table", action="append", required=True, help="SESSION=STAGE_TSV")
    two.add_argument("--target-ps", type=float, required=True)
    two.add_argument("--worst", required=True, help="file with the correlation's worst difference")
    two.add_argument("--out", required=True)
    two.add_argument("--groups", required=True)
    two.add_argument("--label", required=True)
    args = parser.parse_args()
    if args.command == "correlate":
        correlate(args)
    else:
        select(args)


if __name__ == "__main__":
    main()
