#!/usr/bin/env python3
"""Compares two synthesized netlists line by line, apart from the generator's header comment."""
import argparse
import re
import sys


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"compare_netlists: cannot read {path}: {error}")
        sys.exit(2)
    text = re.sub(r"^/\* generated-by:.*?\*/\n", "", text, count=1)
    lines = text.splitlines()
    if not any(line.startswith("module ") for line in lines):
        print(f"compare_netlists: {path} holds no module")
        sys.exit(2)
    return lines


def cell_count(lines):
    return sum(1 for line in lines if re.match(r"\s+sg13g2_\w+\s", line))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    reference = read_netlist(args.reference)
    candidate = read_netlist(args.candidate)
    print(f"reference {args.reference}: {len(reference)} lines, {cell_count(reference)} cells")
    print(f"candidate {args.candidate}: {len(candidate)} lines, {cell_count(candidate)} cells")

    differences = 0
    for number, (old, new) in enumerate(zip(reference, candidate), start=1):
        if old != new:
            differences += 1
            if differences <= 5:
                print(f"line {number}:\n  reference: {old.strip()}\n  candidate: {new.strip()}")
    differences += abs(len(reference) - len(candidate))
    if differences:
        print(f"NETLISTS DIFFER: {differences} lines")
        return 1
    print("netlists identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
