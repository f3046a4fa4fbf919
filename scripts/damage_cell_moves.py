#!/usr/bin/env python3
import re
import sys

USAGE = """usage: damage_cell_moves.py group SOURCE TARGET GROUP SITES ROWS
       damage_cell_moves.py halo SOURCE TARGET"""
PLACED = re.compile(r"(\n\s*- (\S+) (\S+) [^;]*?\+ (PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO \d+ BY \d+ STEP (\d+) \d+", re.M)
HARD = re.compile(r"\n\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
FLIPPED = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}


def sections(source):
    text = open(source).read()
    start = text.find("\nCOMPONENTS ")
    stop = text.find("\nEND COMPONENTS", start)
    rows = [(int(x), int(y), int(step)) for x, y, step in ROW.findall(text)]
    ys = sorted({row[1] for row in rows})
    if start < 0 or stop < 0 or len(ys) < 2:
        sys.exit(f"damage_cell_moves: {source} has no COMPONENTS section or too few rows")
    return text, start, stop, rows[0], min(b - a for a, b in zip(ys, ys[1:])), ys


# Every component of the group moves by whole sites and rows, and an odd number of rows flips it to the row's
# orientation.
def damage_group(source, target, group, sites, rows):
    text, start, stop, row, pitch, ys = sections(source)
    dx = int(sites) * row[2]
    dy = int(rows) * pitch
    moved = []

    def move(match):
        if not match[2].startswith(f"spare_{group}_"):
            return match[0]
        orient = match[8]
        if int(rows) % 2:
            if orient not in FLIPPED:
                sys.exit(f"damage_cell_moves: {match[2]} is turned {orient}")
            orient = FLIPPED[orient]
        moved.append(match[2])
        return f"{match[1]}{int(match[5]) + dx} {int(match[6]) + dy}{match[7]}{orient}"

    body = PLACED.sub(move, text[start:stop])
    if not moved:
        sys.exit(f"damage_cell_moves: no placed spare of group {group}")
    open(target, "w").write(text[:start] + body + text[stop:])
    print(f"{len(moved)} cells of {group} moved by {dx} {dy}")


# The first placed cell that is no spare goes onto the row at half the height of the first hard placement blockage,
# on the fourth site inside its east edge.
def damage_halo(source, target):
    text, start, stop, row, pitch, ys = sections(source)
    blockages = text.find("\nBLOCKAGES ")
    halo = HARD.search(text, blockages) if blockages >= 0 else None
    if not halo:
        sys.exit(f"damage_cell_moves: {source} has no hard placement blockage")
    x0, y0, x1, y1 = (int(value) for value in halo.groups())
    x = row[0] + ((x1 - row[0]) // row[2] - 4) * row[2]
    y = ys[0] + ((y0 + y1) // 2 - ys[0]) // pitch * pitch
    moved = []

    def move(match):
        if moved or match[4] != "PLACED" or not match[3].startswith("sg13g2_") or match[2].startswith("spare_"):
            return match[0]
        moved.append(match[2])
        return f"{match[1]}{x} {y}{match[7]}{match[8]}"

    body = PLACED.sub(move, text[start:stop])
    if not moved:
        sys.exit(f"damage_cell_moves: {source} has no placed cell to move")
    open(target, "w").write(text[:start] + body + text[stop:])
    print(f"{moved[0]} moved to {x} {y}")


def main():
    if sys.argv[1:2] == ["group"] and len(sys.argv) == 7:
        damage_group(*sys.argv[2:7])
    elif sys.argv[1:2] == ["halo"] and len(sys.argv) == 4:
        damage_halo(*sys.argv[2:4])
    else:
        sys.exit(USAGE)


if __name__ == "__main__":
    main()
