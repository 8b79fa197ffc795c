#!/usr/bin/env python3
"""Compare the port arcs of two Liberty timing views of the mct block.

Every timing table of every pin (delays, transitions and constraints, by pin, related pin, timing type and
sense) must be in both views with the same indices, and every value must agree within the tolerance. Prints the
largest difference and where it is; exits 1 on a difference over the tolerance, an arc that only one view has, or
a file that cannot be read.
"""
import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def fail(label, message):
    print(f"{label}: FAIL {message}")
    sys.exit(1)


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def read_arcs(path, label):
    """Return ({(pin, related, type, sense, table): (indices, values)}, time unit)."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(label, f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    unit = re.search(r'time_unit\s*:\s*"?([^";]+)"?\s*;', text)
    if not unit:
        fail(label, f"{path} gives no time_unit")
    arcs = {}
    pin = None
    timing = None
    table = None
    depth = 0
    pin_depth = timing_depth = table_depth = None
    statement = ""
    for line in text.split("\n"):
        stripped = line.strip()
        if not stripped:
            continue
        opened = re.match(r'^(\w+)\s*\(([^)]*)\)\s*\{', stripped)
        if opened:
            kind, argument = opened.group(1), opened.group(2).strip().strip('"')
            depth += 1
            if kind == "pin":
                pin, pin_depth = argument, depth
            elif kind == "timing":
                if pin is None:
                    fail(label, f"{path}: a timing group outside a pin")
                timing, timing_depth = {"related_pin": "", "timing_type": "", "timing_sense": ""}, depth
            elif kind in TABLES:
                if timing is None:
                    fail(label, f"{path}: table {kind} outside a timing group of pin {pin}")
                table, table_depth = {"kind": kind, "index_1": [], "index_2": [], "values": []}, depth
            continue
        if stripped.startswith("}"):
            if table is not None and depth == table_depth:
                if not table["values"]:
                    fail(label, f"{path}: table {table['kind']} of pin {pin} has no values")
                key = (pin, timing["related_pin"], timing["timing_type"], timing["timing_sense"], table["kind"])
                if key in arcs:
                    fail(label, f"{path}: arc {key} appears twice")
                arcs[key] = ((tuple(table["index_1"]), tuple(table["index_2"])), table["values"])
                table = None
            elif timing is not None and depth == timing_depth:
                timing = None
            elif pin is not None and depth == pin_depth:
                pin = None
            depth -= 1
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        complete, statement = statement.strip(), ""
        if table is not None:
            match = re.match(r'^(index_1|index_2|values)\s*\((.*)\)\s*;$', complete)
            if match:
                table[match.group(1)] = numbers(match.group(2))
            continue
        if timing is not None:
            match = re.match(r'^(related_pin|timing_type|timing_sense)\s*:\s*"?([^";]*)"?\s*;$', complete)
            if match:
                timing[match.group(1)] = match.group(2).strip()
    if depth != 0:
        fail(label, f"{path}: unbalanced groups ({depth} left open)")
    if not arcs:
        fail(label, f"{path} has no timing tables")
    return arcs, unit.group(1).strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="Liberty view to compare against")
    parser.add_argument("--view", required=True, help="Liberty view to judge")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--label", default="liberty-compare")
    args = parser.parse_args()

    reference, reference_unit = read_arcs(args.reference, args.label)
    view, view_unit = read_arcs(args.view, args.label)
    if reference_unit != "1ps" or view_unit != "1ps":
        fail(args.label, f"time units {reference_unit} and {view_unit}, expected 1ps in both")
    only_reference = sorted(set(reference) - set(view))
    only_view = sorted(set(view) - set(reference))
    if only_reference or only_view:
        fail(args.label, f"{len(only_reference)} arcs only in {args.reference} (first {only_reference[:1]}), "
                         f"{len(only_view)} only in {args.view} (first {only_view[:1]})")
    largest = (0.0, None)
    over = 0
    for key in sorted(reference):
        indices_a, values_a = reference[key]
        indices_b, values_b = view[key]
        if indices_a != indices_b or len(values_a) != len(values_b):
            fail(args.label, f"arc {key} has other indices or another number of values")
        for a, b in zip(values_a, values_b):
            difference = abs(a - b)
            if difference > args.tolerance_ps:
                over += 1
            if difference > largest[0] or largest[1] is None:
                largest = (difference, key)
    pin, related, kind, sense, table = largest[1]
    print(f"{args.label}: {len(reference)} tables compared, largest difference {largest[0]:.4f} ps at {pin} "
          f"{kind} {table} (related {related})")
    if over:
        fail(args.label, f"{over} values differ by more than {args.tolerance_ps} ps")
    print(f"{args.label}: PASS every value within {args.tolerance_ps} ps of {args.reference}")


if __name__ == "__main__":
    main()
