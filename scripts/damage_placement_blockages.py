#!/usr/bin/env python3
import re
import sys

USAGE = """usage: damage_placement_blockages.py halos SOURCE TARGET
       damage_placement_blockages.py partial SOURCE TARGET PERCENT
       damage_placement_blockages.py margin SOURCE TARGET WIDTH HEIGHT"""
HARD = re.compile(r"\n\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) \d+", re.M)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Layout:
    def __init__(self, source):
        self.text = open(source).read()
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.text)
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text)
        self.start = self.text.find("\nBLOCKAGES ")
        self.stop = self.text.find("\nEND BLOCKAGES", self.start)
        if not die or not units or self.start < 0 or self.stop < 0:
            sys.exit(f"damage_placement_blockages: {source} has no DIEAREA, UNITS or BLOCKAGES section")
        self.die = [int(value) for value in die.groups()]
        self.units = int(units[1])
        self.header = re.match(r"\nBLOCKAGES (\d+) ;", self.text[self.start:])
        self.statements = self.text[self.start + self.header.end():self.stop]
        self.halos = [[int(value) for value in match.groups()] for match in HARD.finditer(self.statements)]
        ys = sorted({int(match[2]) for match in ROW.finditer(self.text)})
        if not self.halos or len(ys) < 2:
            sys.exit(f"damage_placement_blockages: {source} has no hard placement blockage or too few rows")
        pitch = min(b - a for a, b in zip(ys, ys[1:]))
        self.rows = []
        for match in ROW.finditer(self.text):
            x, y, count, rows, step = (int(value) for value in match.groups())
            if rows != 1:
                sys.exit(f"damage_placement_blockages: a ROW of {source} holds {rows} rows")
            self.rows.append((x, y, x + step * count, y + pitch))

    def write(self, target, statements):
        count = len(re.findall(r"\n\s*- ", statements))
        text = self.text[:self.start] + f"\nBLOCKAGES {count} ;" + statements + self.text[self.stop:]
        open(target, "w").write(text)


def damage_halos(source, target):
    layout = Layout(source)
    layout.write(target, HARD.sub("", layout.statements))
    print(f"{len(layout.halos)} hard placement blockages removed")


# The corner east of the band and north of the east stack's halos, up to the rows' east and north ends.
def damage_partial(source, target, percent):
    layout = Layout(source)
    middle = (layout.die[0] + layout.die[2]) // 2
    east = [halo for halo in layout.halos if halo[0] > middle]
    if not east:
        sys.exit(f"damage_placement_blockages: {source} has no east halos")
    box = (min(halo[0] for halo in east), max(halo[3] for halo in east),
           max(row[2] for row in layout.rows), max(row[3] for row in layout.rows))
    statement = "\n    - PLACEMENT + PARTIAL %s RECT ( %d %d ) ( %d %d ) ;" % (percent, *box)
    layout.write(target, layout.statements + statement)
    print("%d %d %d %d" % box)


# A hard blockage on the west margin of the die at half its height, refused if it reaches a row or a halo.
def damage_margin(source, target, width, height):
    layout = Layout(source)
    middle = (layout.die[1] + layout.die[3]) // 2
    half_height = round(float(height) * layout.units) // 2
    box = (layout.die[0], middle - half_height, layout.die[0] + round(float(width) * layout.units), middle + half_height)
    if any(overlaps(box, row) for row in layout.rows) or any(overlaps(box, halo) for halo in layout.halos):
        sys.exit(f"damage_placement_blockages: a blockage of {width} x {height} um on the west margin reaches a row or a halo")
    statement = "\n    - PLACEMENT RECT ( %d %d ) ( %d %d ) ;" % box
    layout.write(target, layout.statements + statement)
    print("%d %d %d %d" % box)


def main():
    if sys.argv[1:2] == ["halos"] and len(sys.argv) == 4:
        damage_halos(*sys.argv[2:4])
    elif sys.argv[1:2] == ["partial"] and len(sys.argv) == 5:
        damage_partial(*sys.argv[2:5])
    elif sys.argv[1:2] == ["margin"] and len(sys.argv) == 6:
        damage_margin(*sys.argv[2:6])
    else:
        sys.exit(USAGE)


if __name__ == "__main__":
    main()
