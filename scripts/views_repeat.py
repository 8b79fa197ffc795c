#!/usr/bin/env python3
"""Compare the views of one database written several times in separate processes.

Every copy folder must hold each named file, every copy must equal the first byte for byte, and the first must
equal the committed file. Prints one line per file and a verdict; exits 1 on any difference or missing file.
"""
import argparse
import hashlib
import os
import sys


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def first_difference(path_a, path_b):
    with open(path_a, "rb") as a, open(path_b, "rb") as b:
        lines_a = a.read().split(b"\n")
        lines_b = b.read().split(b"\n")
    for number, (line_a, line_b) in enumerate(zip(lines_a, lines_b), 1):
        if line_a != line_b:
            return f"line {number}"
    return f"length ({len(lines_a)} and {len(lines_b)} lines)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--committed", required=True, help="folder of the committed views")
    parser.add_argument("--copies", nargs="+", required=True, help="folders of the copies, each from its own processes")
    parser.add_argument("--files", nargs="+", required=True,
                        help="file names to compare; NAME=PATH compares NAME with the committed file PATH")
    parser.add_argument("--label", default="views-repeat")
    args = parser.parse_args()

    if len(args.copies) < 2:
        print(f"{args.label}: FAIL only {len(args.copies)} copy given, at least two are needed")
        return 1
    failures = 0
    for entry in args.files:
        name, _, committed = entry.partition("=")
        committed = committed or os.path.join(args.committed, name)
        paths = [os.path.join(folder, name) for folder in args.copies]
        missing = [path for path in paths if not os.path.isfile(path)]
        if not os.path.isfile(committed):
            missing.append(committed)
        if missing:
            print(f"{args.label}: FAIL {name}: missing {', '.join(missing)}")
            failures += 1
            continue
        digests = [digest(path) for path in paths]
        differing = [path for path, value in zip(paths, digests) if value != digests[0]]
        if differing:
            where = first_difference(paths[0], differing[0])
            print(f"{args.label}: FAIL {name}: {len(differing)} of {len(paths)} copies differ from {paths[0]}, "
                  f"first {differing[0]} at {where}")
            failures += 1
            continue
        if digest(committed) != digests[0]:
            print(f"{args.label}: FAIL {name}: the {len(paths)} equal copies differ from {committed} at "
                  f"{first_difference(committed, paths[0])}")
            failures += 1
            continue
        print(f"{args.label}: {name}: {len(paths)} copies equal to each other and to {committed} "
              f"(sha256 {digests[0][:16]})")
    if failures:
        print(f"{args.label}: FAIL {failures} of {len(args.files)} files")
        return 1
    print(f"{args.label}: PASS {len(args.files)} files, {len(args.copies)} copies each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
