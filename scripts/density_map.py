#!/usr/bin/env python3
"""Cell density of a placed or routed DEF by bin and by region, against the ceilings of the floorplan notes."""
import argparse
import re
import struct
import sys
import zlib

FILL = re.compile(r"sg13g2_(fill|decap)_")


def fail(message):
    print(f"density_map: {message}")
    sys.exit(2)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


def section(text, name):
    start = text.find(f"\n{name} ")
    stop = text.find(f"\nEND {name}", start)
    if start < 0 or stop < 0:
        fail(f"the DEF has no {name} section")
    return text[start:stop]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--bin", type=float, default=40.0, help="bin edge in um")
    parser.add_argument("--ceiling", action="append", default=[], help="REGION=LIMIT on the region's mean density")
    parser.add_argument("--bin-ceiling", action="append", default=[], help="REGION=LIMIT on the region's fullest bin")
    parser.add_argument("--png")
    parser.add_argument("--unit-png", help="map of the unit with the most cell area in each bin")
    parser.add_argument("--scale", type=int, default=4, help="pixels per bin edge in the maps")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        fail("the DEF has no rectangular DIEAREA")
    die_w, die_h = int(die[3]) / units, int(die[4]) / units
    step = args.bin
    columns, rows_count = int(die_w // step) + 1, int(die_h // step) + 1
    free = [0.0] * (columns * rows_count)
    used = [0.0] * (columns * rows_count)
    units_by_bin = [dict() for _ in range(columns * rows_count)]

    # Placeable area: rows less hard placement blockages, in strips of one row height.
    blockages = []
    if "\nBLOCKAGES " in text:
        for statement in section(text, "BLOCKAGES").split(";"):
            if "PLACEMENT" not in statement or "+ SOFT" in statement or "+ PARTIAL" in statement:
                continue
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                blockages.append(tuple(int(v) / units for v in box))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M)
    if not rows:
        fail("the DEF has no rows")
    row_height = None
    for x, y, count, pitch in rows:
        x, y = int(x) / units, int(y) / units
        right = x + int(count) * int(pitch) / units
        if row_height is None:
            row_height = sizes.get("sg13g2_inv_1", (0, 3.78))[1]
        cuts = sorted((max(x, b[0]), min(right, b[2])) for b in blockages if b[1] < y + row_height and b[3] > y and b[0] < right and b[2] > x)
        spans, reach = [], x
        for low, high in cuts:
            if low > reach:
                spans.append((reach, low))
            reach = max(reach, high)
        if reach < right:
            spans.append((reach, right))
        row_index = min(int((y + row_height / 2) // step), rows_count - 1)
        for low, high in spans:
            position = low
            while position < high:
                column = int(position // step)
                edge = min(high, (column + 1) * step)
                free[row_index * columns + column] += (edge - position) * row_height
                position = edge

    # Cells by the bin of their centre; fill and decap cells are left out.
    macros = []
    cell_area = 0.0
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section(text, "COMPONENTS"), re.M):
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        x, y = int(x) / units, int(y) / units
        if width > 100:
            macros.append((x, y, x + width, y + height))
            continue
        if FILL.match(master):
            continue
        column = min(int((x + width / 2) // step), columns - 1)
        row = min(int((y + height / 2) // step), rows_count - 1)
        used[row * columns + column] += width * height
        unit = re.sub(r"\\?\[\d+\\?\]$", "", name.split(".")[0]) if "." in name else "top"
        units_by_bin[row * columns + column][unit] = units_by_bin[row * columns + column].get(unit, 0.0) + width * height
        cell_area += width * height
    if not macros:
        fail("the DEF has no macros")

    # Regions: the band between the stacks, the northeast corner above the east stack, and the channels.
    middle = die_w / 2
    band_left = max(m[2] for m in macros if m[2] < middle) + args.halo
    band_right = min(m[0] for m in macros if m[0] >= middle) - args.halo
    east_top = max(m[3] for m in macros if m[0] >= middle) + args.halo

    def region(column, row):
        x, y = (column + 0.5) * step, (row + 0.5) * step
        if band_left <= x <= band_right:
            return "band"
        if x > band_right and y > east_top:
            return "northeast"
        return "channels"

    totals = {}
    fullest = {}
    for row in range(rows_count):
        for column in range(columns):
            index = row * columns + column
            name = region(column, row)
            area_free, area_used = totals.get(name, (0.0, 0.0))
            totals[name] = (area_free + free[index], area_used + used[index])
            # Only bins that lie wholly on rows count for the fullest bin, since a bin cut by a halo or a region edge
            # holds cells that stand on its neighbour's rows.
            if free[index] >= 0.9 * step * step:
                density = used[index] / free[index]
                if density > fullest.get(name, (0.0,))[0]:
                    fullest[name] = (density, column * step, row * step)
    print(f"density_map: {args.def_file}, bins of {step:.0f} um, band {band_left:.2f} to {band_right:.2f} um, northeast corner above {east_top:.2f} um")
    placeable = sum(v[0] for v in totals.values())
    print(f"density_map: cells {cell_area:.0f} um2 (fill and decap left out) over {placeable:.0f} um2 placeable, {100 * cell_area / placeable:.1f}%")
    status = 0
    limits = {}
    for kind, entries in (("mean", args.ceiling), ("bin", args.bin_ceiling)):
        for entry in entries:
            name, _, value = entry.partition("=")
            if name not in ("band", "northeast", "channels") or not value:
                fail(f"bad ceiling {entry}")
            limits[(kind, name)] = float(value)
    for name in ("band", "northeast", "channels"):
        if name not in totals:
            if ("mean", name) in limits or ("bin", name) in limits:
                fail(f"no bin lies in the {name}")
            continue
        area_free, area_used = totals[name]
        mean = area_used / area_free if area_free else 0.0
        density, bx, by = fullest.get(name, (0.0, 0.0, 0.0))
        line = f"density_map: {name:9s} {area_free:8.0f} um2, mean {100 * mean:5.1f}%, fullest bin {100 * density:5.1f}% at ({bx:.0f}, {by:.0f}) um"
        for kind, value in (("mean", mean), ("bin", density)):
            if (kind, name) in limits:
                limit = limits[(kind, name)]
                verdict = "ok" if value <= limit else "OVER"
                line += f", {kind} ceiling {100 * limit:.0f}% {verdict}"
                if value > limit:
                    status = 1
        print(line)

    if args.png:
        scale = args.scale
        width, height = columns * scale, rows_count * scale
        pixels = bytearray(width * height * 3)
        for row in range(rows_count):
            for column in range(columns):
                index = row * columns + column
                if free[index] < 0.05 * step * step:
                    colour = (40, 40, 60)
                else:
                    d = min(1.0, used[index] / free[index])
                    colour = (int(255 * min(1, 2 * d)), int(255 * min(1, 2 * (1 - d))), 0) if d > 0 else (0, 0, 0)
                for dy in range(scale):
                    for dx in range(scale):
                        pixel = ((height - 1 - (row * scale + dy)) * width + column * scale + dx) * 3
                        pixels[pixel:pixel + 3] = bytes(colour)
        write_png(args.png, width, height, pixels)
        print(f"density_map: map written to {args.png}")
    if args.unit_png:
        palette = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48), (145, 30, 180),
                   (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128), (170, 110, 40),
                   (128, 0, 0), (170, 255, 195), (128, 128, 0), (255, 215, 180), (0, 0, 128), (128, 128, 128),
                   (255, 255, 255), (90, 60, 20), (180, 180, 255), (255, 100, 100), (100, 200, 255), (200, 150, 0)]
        names = sorted({unit for bin_units in units_by_bin for unit in bin_units})
        colours = {unit: palette[index % len(palette)] for index, unit in enumerate(names)}
        scale = args.scale
        width, height = columns * scale, rows_count * scale
        pixels = bytearray(width * height * 3)
        for row in range(rows_count):
            for column in range(columns):
                bin_units = units_by_bin[row * columns + column]
                colour = colours[max(bin_units, key=bin_units.get)] if bin_units else (40, 40, 60)
                for dy in range(scale):
                    for dx in range(scale):
                        pixel = ((height - 1 - (row * scale + dy)) * width + column * scale + dx) * 3
                        pixels[pixel:pixel + 3] = bytes(colour)
        write_png(args.unit_png, width, height, pixels)
        for unit in names:
            print(f"density_map: unit colour {colours[unit]} {unit}")
    if status:
        print("density_map: FAIL, a ceiling is exceeded")
    sys.exit(status)


if __name__ == "__main__":
    main()
