#!/usr/bin/env python3
"""Reports the decap, fill and spare cells of a final DEF, and their leakage from a power report's instance table."""
import argparse
import collections
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("cell_lef")
    parser.add_argument("--power", help="instance table of the power report (instance, cell, ..., leakage_w)")
    parser.add_argument("--decap", default="sg13g2_decap_*")
    parser.add_argument("--fill", default="sg13g2_fill_*")
    parser.add_argument("--spare", default="spare_g*")
    args = parser.parse_args()

    sizes = {name: float(width) * float(height) for name, width, height in
             re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(args.cell_lef).read(), re.S)}
    text = open(args.def_file).read()
    start, stop = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or stop < 0:
        print(f"fill_report: {args.def_file} has no COMPONENTS section")
        return 2
    pattern = lambda glob: re.compile("^" + re.escape(glob).replace(r"\*", ".*") + "$")
    decap, fill, spare = pattern(args.decap), pattern(args.fill), pattern(args.spare)
    kinds = {}
    counts = collections.Counter()
    areas = collections.Counter()
    masters = collections.Counter()
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", text[start:stop], re.M):
        if master not in sizes:
            continue
        kind = "decap" if decap.match(master) else "fill" if fill.match(master) else "spare" if spare.match(name) else "logic"
        kinds[name] = kind
        counts[kind] += 1
        areas[kind] += sizes[master]
        if kind in ("decap", "fill"):
            masters[master] += 1
    if not counts["logic"]:
        print(f"fill_report: no standard cell found in {args.def_file}")
        return 2
    free = areas["decap"] + areas["fill"]
    rows = sum(areas.values())
    print(f"row area {rows:.0f} um2, free row space after placement {free:.0f} um2 ({100 * free / rows:.1f}%)")
    for kind in ("decap", "fill", "spare"):
        share = f", {100 * areas[kind] / free:.1f}% of the free row space" if kind != "spare" and free else ""
        print(f"{kind:6s} {counts[kind]:7d} cells {areas[kind]:10.0f} um2{share}")
    print("masters: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))

    if args.power:
        leakage = collections.Counter()
        rows_read = 0
        with open(args.power) as table:
            reader = csv.DictReader(table, delimiter="\t")
            if not reader.fieldnames or "leakage_w" not in reader.fieldnames or "instance" not in reader.fieldnames:
                print(f"fill_report: {args.power} has no instance and leakage_w columns")
                return 2
            for row in reader:
                name = row["instance"]
                kind = kinds.get(name, kinds.get(name.replace("\\", ""), "other"))
                leakage[kind] += float(row["leakage_w"])
                rows_read += 1
        if not rows_read:
            print(f"fill_report: {args.power} lists no instance")
            return 2
        total = sum(leakage.values())
        print(f"leakage {total * 1e6:.1f} uW in {rows_read} instances of the power report")
        for kind in ("decap", "spare", "fill"):
            print(f"  {kind:6s} {leakage[kind] * 1e6:8.2f} uW ({100 * leakage[kind] / total:.2f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
