#!/usr/bin/env python3
"""Writes the spare cell map of a final DEF as CSV: group, cell, master, x and y of the lower left corner in um,
orientation, the net of each pin, and whether a cell is free (every pin on its group's tie nets), used by a change, or
a tie cell. With --compare, checks that two maps list the same cells in the same places."""
import argparse
import csv
import re
import sys


def read_spares(def_file, pattern):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    start, stop = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or stop < 0:
        raise SystemExit(f"spare_map: {def_file} has no COMPONENTS section")
    spares = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text[start:stop], re.M):
        if re.match(pattern, name):
            spares[name] = [name.split("_")[1], name, master, int(x) / units, int(y) / units, orient, []]
    start, stop = text.find("\nNETS "), text.find("\nEND NETS")
    for statement in text[start:stop].split(";"):
        found = re.match(r"\s*- (\S+)", statement)
        if not found:
            continue
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
            if inst in spares:
                spares[inst][6].append(f"{pin}={found[1]}")
    return spares


def state(group, master, pins):
    if "tielo" in master or "tiehi" in master:
        return "tie"
    if all(connection.split("=", 1)[1].startswith(f"spare_{group}_tie_net_") for connection in pins):
        return "free"
    return "used"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out", nargs="?")
    parser.add_argument("--pattern", default=r"spare_g\d+_")
    parser.add_argument("--compare", metavar="CSV")
    args = parser.parse_args()
    spares = read_spares(args.def_file, args.pattern)
    if not spares:
        print(f"spare_map: no spare cell in {args.def_file}")
        return 1
    rows = [[group, name, master, f"{x:.2f}", f"{y:.2f}", orient, state(group, master, pins), " ".join(sorted(pins))]
            for group, name, master, x, y, orient, pins in sorted(spares.values())]
    if args.compare:
        with open(args.compare) as table:
            other = [row[:6] for row in csv.reader(table)][1:]
        differ = [row for row in rows if row[:6] not in other] + [row for row in other if row not in [r[:6] for r in rows]]
        for row in differ[:20]:
            print("spare_map: differs: " + " ".join(row[:6]))
        print(f"spare_map: {len(rows)} and {len(other)} spare cells, {len(differ)} differ")
        return 1 if differ else 0
    with open(args.out, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["group", "cell", "master", "x_um", "y_um", "orientation", "state", "connections"])
        writer.writerows(rows)
    groups = len({row[0] for row in rows})
    used = [row for row in rows if row[6] == "used"]
    print(f"spare_map: {len(rows)} spare cells in {groups} groups written to {args.out}, {len(used)} used "
          f"in {len({row[0] for row in used})} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
