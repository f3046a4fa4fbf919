#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def fail(message):
    print(f"signoff_classes: {message}", file=sys.stderr)
    sys.exit(2)


def read_classes(path):
    text = open(path).read()
    match = re.search(r"^set slack_classes \{\n(.*?)^\}", text, re.S | re.M)
    if not match:
        fail(f"{path} has no slack_classes list")
    classes = []
    for line in match.group(1).splitlines():
        groups = re.findall(r"\{([^}]*)\}", line)
        name = line.split()[0] if line.split() else ""
        if not name:
            continue
        if len(groups) != 2:
            fail(f"cannot read the class line: {line.strip()}")
        classes.append((name, groups[0].split(), groups[1].split()))
    if not classes:
        fail(f"{path} lists no class")
    return classes


def main():
    parser = argparse.ArgumentParser(description="setup slack of a sign-off timing table by path class")
    parser.add_argument("table", help="sta.tsv of one mode and corner")
    parser.add_argument("settings", help="settings file with the slack_classes list")
    parser.add_argument("--limit", type=float, default=0.5)
    options = parser.parse_args()

    classes = read_classes(options.settings)
    rows = []
    try:
        lines = open(options.table).read().splitlines()
    except OSError as error:
        fail(str(error))
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
            continue
        if len(fields) != 7:
            fail(f"cannot read the slack line: {line}")
        rows.append((float(fields[4]), fields[6], fields[5]))
    if not rows:
        fail(f"{options.table} has no setup slack lines")

    names = [name for name, _, _ in classes] + ["other"]
    figures = {name: [0, 0, None] for name in names}
    for slack, start, end in sorted(rows):
        found = "other"
        for name, starts, ends in classes:
            if any(fnmatch.fnmatchcase(start, p) for p in starts) and any(fnmatch.fnmatchcase(end, p) for p in ends):
                found = name
                break
        entry = figures[found]
        if slack < 0:
            entry[0] += 1
        if slack < options.limit:
            entry[1] += 1
        if entry[2] is None:
            entry[2] = (slack, start, end)
    print(f"{'class':<20} {'failing':>7} {'below ' + format(options.limit, '.2f'):>11} {'worst':>8}  worst path")
    for name in names:
        failing, near, worst = figures[name]
        if worst is None:
            print(f"{name:<20} {failing:7d} {near:11d} {'.':>8}  no setup path listed")
        else:
            print(f"{name:<20} {failing:7d} {near:11d} {worst[0]:8.3f}  {worst[1]} -> {worst[2]}")


if __name__ == "__main__":
    main()
