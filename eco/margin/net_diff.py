#!/usr/bin/env python3
"""List the nets whose routing differs between two DEF files of a margin ECO round.

Reads the NETS section of both, compares each net's connections and wiring, and writes every changed, added or
removed net with its class: split (a net that the round split with a delay cell), or other (a net that the
router touched on its own). Fails on a clock net among them, on a split net that did not change, and on a DEF
file without a NETS section.
"""
import argparse
import re
import sys


def fail(message):
    print(f"margin: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_nets(path):
    """Return {net: text of its statement}, from the NETS section."""
    nets = {}
    inside = False
    current = None
    lines = []
    found = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if re.match(r"^NETS\s+\d+\s*;", stripped):
                    inside = True
                    found = True
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- ") and current is None:
                current = plain(stripped.split()[1])
                lines = [stripped]
            elif current is not None:
                lines.append(stripped)
            if current is not None and stripped.endswith(";"):
                nets[current] = " ".join(lines)
                current = None
    if not found:
        fail(f"{path} has no NETS section")
    if current is not None:
        fail(f"{path}: the statement of net {current} does not end")
    return nets


def read_names(path):
    with open(path) as handle:
        return {plain(line.strip()) for line in handle if line.strip()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--split", required=True, help="file of the split nets, one a line")
    parser.add_argument("--clock-nets", required=True, help="file of the clock nets, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    before = read_nets(args.before_def)
    after = read_nets(args.after_def)
    split = read_names(args.split)
    clocks = read_names(args.clock_nets)
    if not clocks:
        fail(f"{args.clock_nets} names no clock net")
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    unchanged_split = sorted(split - set(changed))
    if unchanged_split:
        fail(f"{args.label}: split nets without a change: {', '.join(unchanged_split)}")
    with open(args.out, "w") as handle:
        handle.write("net\tclass\tchange\n")
        for name in changed:
            kind = "split" if name in split else "other"
            change = "added" if name not in before else "removed" if name not in after else "routed again"
            handle.write(f"{name}\t{kind}\t{change}\n")
    others = [name for name in changed if name not in split]
    print(f"margin: {args.label}: {len(changed)} nets differ from the round's start ({len(before)} nets before, "
          f"{len(after)} after): {len(changed) - len(others)} split nets and {len(others)} others"
          + (f" ({', '.join(others)})" if others else ""))
    touched_clocks = sorted(set(changed) & clocks)
    if touched_clocks:
        fail(f"{args.label}: clock nets routed again: {', '.join(touched_clocks)}")


if __name__ == "__main__":
    main()
