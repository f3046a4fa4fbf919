#!/usr/bin/env python3
"""Lists the markers of an antenna deck's report database and fails on any of them."""
import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
EXPECTED = (["Ant.a", "Ant.c"] + [f"Ant.{rule}_{layer}" for layer in METALS for rule in "be"]
            + [f"Ant.{rule}_{layer}" for layer in VIAS for rule in "df"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report database (.lyrdb) written by the deck")
    parser.add_argument("--most", type=int, default=40, help="markers to print at the most")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna_report: cannot read {args.report}: {error}")
        return 2

    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories[name] = category.findtext("description") or ""
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        print(f"antenna_report: the report has no category {', '.join(missing)}")
        return 2

    items = root.find("items")
    if items is None:
        print("antenna_report: the report has no items section")
        return 2
    counts = collections.Counter()
    worst = (0.0, "", "")
    shown = 0
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in categories:
            print(f"antenna_report: a marker names the unknown category {category!r}")
            return 2
        counts[category] += 1
        values = [value.text or "" for value in item.iter("value")]
        for value in values:
            found = re.match(r"\[#(sum_\w+|m1_ratio)\] float: (\S+)", value)
            if found and float(found[2]) > worst[0]:
                worst = (float(found[2]), found[1], values[0])
        if shown < args.most:
            print(f"{category} in {(item.findtext('cell') or '').strip()}: {'; '.join(values)}")
            shown += 1

    for name in EXPECTED:
        print(f"{name:18s} {counts[name]:6d}  {categories[name]}")
    total = sum(counts.values())
    if worst[1]:
        print(f"worst cumulative ratio among the markers: {worst[0]:.1f} ({worst[1]}) at {worst[2]}")
    if total:
        print(f"ANTENNA FAIL: {total} markers")
        return 1
    print(f"antenna: no marker in {len(EXPECTED)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
