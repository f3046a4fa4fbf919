#!/usr/bin/env python3
"""Writes a copy of a DEF with one more hard placement blockage, centred in the core band between the macro halos."""
import re
import sys


def main():
    source, target, width, height = sys.argv[1:5]
    text = open(source).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit(f"damage_blockages: {source} has no DIEAREA")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die_left, die_bottom, die_right, die_top = (int(value) for value in die.groups())
    middle = (die_left + die_right) // 2

    start = text.find("\nBLOCKAGES ")
    stop = text.find("\nEND BLOCKAGES", start)
    if start < 0 or stop < 0:
        sys.exit(f"damage_blockages: {source} has no BLOCKAGES section")
    halos = [[int(value) for value in box] for box in
             re.findall(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text[start:stop])]
    west = [box[2] for box in halos if box[2] < middle]
    east = [box[0] for box in halos if box[0] > middle]
    if not west or not east:
        sys.exit(f"damage_blockages: {source} has no halos on both sides of the band")

    # Centre of the band between the innermost halos, at half the die's height
    x = (max(west) + min(east)) // 2
    y = (die_bottom + die_top) // 2
    half_width = round(float(width) * units) // 2
    half_height = round(float(height) * units) // 2
    box = (x - half_width, y - half_height, x + half_width, y + half_height)

    header = re.match(r"\nBLOCKAGES (\d+) ;", text[start:])
    count = int(header[1]) + 1
    statement = "\n    - PLACEMENT RECT ( %d %d ) ( %d %d ) ;" % box
    text = text[:start] + f"\nBLOCKAGES {count} ;" + text[start + header.end():stop] + statement + text[stop:]
    open(target, "w").write(text)
    print("%d %d %d %d" % box)


if __name__ == "__main__":
    main()
