#!/usr/bin/env python3
import argparse
import collections
import re
import sys

ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
TOKEN = re.compile(r"\(|\)|[^\s()]+")


class Unreadable(Exception):
    pass


# SECTIONS
def read_layout(path, need_grid):
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    layout = {"path": path}

    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^\s*DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    layout["units"] = int(units[1])
    layout["die"] = " ".join(die[1].split())

    layout["rows"] = {}
    for line in re.findall(r"^\s*ROW .*$", text, re.M):
        words = line.split()
        if len(words) < 7 or words[-1] != ";":
            raise Unreadable(f"{path}: unparsed row: {line.strip()}")
        layout["rows"][words[1]] = " ".join(words[2:-1])
    if not layout["rows"]:
        raise Unreadable(f"{path}: no rows")

    layout["tracks"] = collections.Counter()
    for line in re.findall(r"^\s*TRACKS .*$", text, re.M):
        if not re.fullmatch(r"\s*TRACKS [XY] -?\d+ DO \d+ STEP \d+ (?:MASK \d+ (?:SAMEMASK )?)?LAYER( \S+)+ ;\s*", line):
            raise Unreadable(f"{path}: unparsed tracks: {line.strip()}")
        layout["tracks"][" ".join(line.split()[1:-1])] += 1
    if not layout["tracks"]:
        raise Unreadable(f"{path}: no tracks")

    layout["components"] = statements(path, text, "COMPONENTS")
    layout["pins"] = statements(path, text, "PINS")
    layout["blockages"] = statements(path, text, "BLOCKAGES")
    layout["vias"] = statements(path, text, "VIAS", required=need_grid)
    layout["specialnets"] = statements(path, text, "SPECIALNETS", required=need_grid)
    return layout


def statements(path, text, section, required=True):
    found = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}\s*$", text, re.M | re.S)
    if not found:
        if required:
            raise Unreadable(f"{path}: no {section} section")
        return None
    parts = [part.strip() for part in found[2].split(";")]
    if parts[-1]:
        raise Unreadable(f"{path}: {section} ends in an unfinished statement")
    parts = parts[:-1]
    for part in parts:
        if not part.startswith("-"):
            raise Unreadable(f"{path}: unparsed {section} statement: {part[:80]}")
    if len(parts) != int(found[1]):
        raise Unreadable(f"{path}: {section} declares {found[1]} statements and holds {len(parts)}")
    return [TOKEN.findall(part) for part in parts]


# OBJECTS
def point(tokens, index, path, what):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise Unreadable(f"{path}: unparsed point in {what}")
    return (tokens[index + 1], tokens[index + 2]), index + 4


def macros(layout, pattern):
    found = {}
    for tokens in layout["components"]:
        name, master = tokens[1], tokens[2]
        if not re.fullmatch(pattern, master):
            continue
        entry = {"master": master, "status": "UNPLACED", "location": "", "orientation": "", "other": []}
        index = 3
        while index < len(tokens):
            if tokens[index] != "+":
                raise Unreadable(f"{layout['path']}: unparsed component {name}")
            keyword = tokens[index + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                location, index = point(tokens, index + 2, layout["path"], f"component {name}")
                entry["status"] = keyword
                entry["location"] = "( %s %s )" % location
                entry["orientation"] = ORIENTS.get(tokens[index], tokens[index])
                index += 1
            elif keyword == "UNPLACED":
                index += 2
            else:
                stop = index + 2
                while stop < len(tokens) and tokens[stop] != "+":
                    stop += 1
                entry["other"].append(" ".join(tokens[index + 1:stop]))
                index = stop
        found[name] = entry
    return found


def pins(layout):
    found = {}
    for tokens in layout["pins"]:
        name = tokens[1]
        entry = {"net": "", "special": False, "direction": "", "use": "", "ports": [], "other": []}
        port = None
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise Unreadable(f"{layout['path']}: unparsed pin {name}")
            keyword = tokens[index + 1]
            if keyword == "PORT" or (port is None and keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")):
                port = {"shapes": [], "placement": "UNPLACED"}
                entry["ports"].append(port)
                if keyword == "PORT":
                    index += 2
                    continue
            if keyword in ("NET", "DIRECTION", "USE"):
                entry[keyword.lower()] = tokens[index + 2]
                index += 3
            elif keyword == "SPECIAL":
                entry["special"] = True
                index += 2
            elif keyword in ("LAYER", "POLYGON", "VIA"):
                stop = index + 2
                while stop < len(tokens) and tokens[stop] != "+":
                    stop += 1
                port["shapes"].append(" ".join(tokens[index + 1:stop]))
                index = stop
            elif keyword in ("PLACED", "FIXED", "COVER"):
                location, index = point(tokens, index + 2, layout["path"], f"pin {name}")
                port["placement"] = "%s ( %s %s ) %s" % (keyword, *location, ORIENTS.get(tokens[index], tokens[index]))
                index += 1
            else:
                stop = index + 2
                while stop < len(tokens) and tokens[stop] != "+":
                    stop += 1
                entry["other"].append(" ".join(tokens[index + 1:stop]))
                index = stop
        for item in entry["ports"]:
            item["shapes"].sort()
        found[name] = entry
    return found


# A wire or via of a special net, with the omitted coordinates ("*") filled in, so the same shape always reads the same.
def grid_shapes(layout, nets):
    found = {}
    for tokens in layout["specialnets"]:
        name = tokens[1]
        if name not in nets:
            continue
        shapes = collections.Counter()
        index = 2
        while index < len(tokens) and tokens[index] != "+":
            index += 1
        shapes["net connections " + " ".join(tokens[2:index])] += 1
        while index < len(tokens):
            if tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 3 if tokens[index + 1] == "SHIELD" else 2
                index = wire(tokens, index, shapes, layout["path"], name)
            elif tokens[index] == "NEW":
                index = wire(tokens, index + 1, shapes, layout["path"], name)
            elif tokens[index] == "+" and tokens[index + 1] in ("RECT", "POLYGON", "VIA"):
                stop = index + 2
                while stop < len(tokens) and tokens[stop] not in ("+", "NEW"):
                    stop += 1
                shapes[" ".join(tokens[index + 1:stop])] += 1
                index = stop
            elif tokens[index] == "+" and tokens[index + 1] in ("USE", "SOURCE", "WEIGHT", "PATTERN", "VOLTAGE"):
                shapes["net " + " ".join(tokens[index + 1:index + 3])] += 1
                index += 3
            else:
                raise Unreadable(f"{layout['path']}: unparsed special net {name} at '{' '.join(tokens[index:index + 6])}'")
        found[name] = shapes
    missing = [net for net in nets if net not in found]
    if missing:
        raise Unreadable(f"{layout['path']}: no special net {', '.join(missing)}")
    return found


def wire(tokens, index, shapes, path, net):
    layer, width = tokens[index], tokens[index + 1]
    index += 2
    options = []
    while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
        options.append(" ".join(tokens[index + 1:index + 3]))
        index += 3
    head = " ".join([layer, width] + options)
    last = None
    while index < len(tokens) and tokens[index] not in ("+", "NEW"):
        if tokens[index] == "(":
            stop = tokens.index(")", index)
            values = tokens[index + 1:stop]
            if last is None and "*" in values:
                raise Unreadable(f"{path}: special net {net} starts a wire with '*'")
            values = [last[slot] if value == "*" else value for slot, value in enumerate(values)]
            if last is not None:
                ends = sorted([tuple(last), tuple(values)])
                shapes[f"wire {head} ( {' '.join(ends[0])} ) ( {' '.join(ends[1])} )"] += 1
            last = values
            index = stop + 1
        else:
            if last is None:
                raise Unreadable(f"{path}: special net {net} has a via without a point")
            stop = index + 1
            if stop < len(tokens) and tokens[stop] in ORIENTS:
                stop += 1
            if stop < len(tokens) and tokens[stop] == "DO":
                stop += 7
            shapes[f"via {head} ( {' '.join(last[:2])} ) {' '.join(tokens[index:stop])}"] += 1
            index = stop
    if last is None:
        raise Unreadable(f"{path}: special net {net} has a wire without points")
    return index


# COMPARISON
def compare(first, second, need_grid, macro_pattern):
    differences = collections.Counter()
    counts = collections.Counter()

    def report(kind, message):
        differences[kind] += 1
        print(f"{kind} {message}")

    if first["units"] != second["units"]:
        report("die", f"units: {first['units']} in A, {second['units']} in B")
    if first["die"] != second["die"]:
        report("die", f"area: {first['die']} in A, {second['die']} in B")

    def keyed(kind, left, right, describe):
        for name in sorted(set(left) | set(right)):
            counts[kind] += 1
            if name not in right:
                report(kind, f"{name}: only in A")
            elif name not in left:
                report(kind, f"{name}: only in B")
            else:
                for message in describe(left[name], right[name]):
                    report(kind, f"{name}: {message}")

    def fields(names):
        def describe(left, right):
            for field in names:
                if left[field] != right[field]:
                    yield f"{field} {format_value(left[field])} in A, {format_value(right[field])} in B"
        return describe

    def counted(kind, left, right, label):
        for item in sorted(set(left) | set(right)):
            counts[kind] += max(left[item], right[item])
            if left[item] != right[item]:
                report(kind, f"{label}{item}: {left[item]} in A, {right[item]} in B")

    keyed("row", first["rows"], second["rows"], lambda left, right: [] if left == right else [f"{left} in A, {right} in B"])
    counted("tracks", first["tracks"], second["tracks"], "")

    first_macros = macros(first, macro_pattern)
    if not first_macros:
        raise Unreadable(f"{first['path']}: no component of a master matching {macro_pattern}")
    keyed("macro", first_macros, macros(second, macro_pattern), fields(["master", "status", "location", "orientation", "other"]))
    keyed("pin", pins(first), pins(second), pin_differences)

    def blockage_set(layout):
        return collections.Counter(" ".join(tokens[1:]) for tokens in layout["blockages"])
    counted("blockage", blockage_set(first), blockage_set(second), "")

    if need_grid or first["specialnets"] is not None or second["specialnets"] is not None:
        for layout in (first, second):
            if layout["specialnets"] is None or layout["vias"] is None:
                raise Unreadable(f"{layout['path']}: no VIAS or SPECIALNETS section")
        keyed("via", {tokens[1]: " ".join(tokens[2:]) for tokens in first["vias"]},
              {tokens[1]: " ".join(tokens[2:]) for tokens in second["vias"]},
              lambda left, right: [] if left == right else [f"{left} in A, {right} in B"])
        first_grid = grid_shapes(first, ("VDD", "VSS"))
        second_grid = grid_shapes(second, ("VDD", "VSS"))
        for net in ("VDD", "VSS"):
            counted("grid", first_grid[net], second_grid[net], f"{net} ")
    return differences, counts


def pin_differences(left, right):
    for field in ("net", "special", "direction", "use", "other"):
        if left[field] != right[field]:
            yield f"{field} {format_value(left[field])} in A, {format_value(right[field])} in B"
    if len(left["ports"]) != len(right["ports"]):
        yield f"{len(left['ports'])} ports in A, {len(right['ports'])} in B"
        return
    for number, (first, second) in enumerate(zip(left["ports"], right["ports"])):
        port = f" of port {number + 1}" if len(left["ports"]) > 1 else ""
        if first["shapes"] != second["shapes"]:
            yield f"shapes{port} {format_value(first['shapes'])} in A, {format_value(second['shapes'])} in B"
        if first["placement"] != second["placement"]:
            yield f"placement{port} {first['placement']} in A, {second['placement']} in B"


def format_value(value):
    if isinstance(value, list):
        return "[" + "; ".join(value) + "]"
    return str(value)


def main():
    parser = argparse.ArgumentParser(description="Compare the floorplan and power grid of two DEF layouts.")
    parser.add_argument("first", help="reference layout (A)")
    parser.add_argument("second", help="layout held to it (B)")
    parser.add_argument("--floorplan", action="store_true", help="layouts from before the power grid, without VIAS and SPECIALNETS")
    parser.add_argument("--macros", default=r"RM_IHPSG13_\S+", help="pattern of the macro masters")
    options = parser.parse_args()

    try:
        first = read_layout(options.first, not options.floorplan)
        second = read_layout(options.second, not options.floorplan)
        differences, counts = compare(first, second, not options.floorplan, options.macros)
    except Unreadable as error:
        print(f"compare_layouts: ERROR, {error}")
        return 2

    labels = {"row": "rows", "tracks": "track grids", "macro": "macros", "pin": "pins", "blockage": "blockages", "via": "vias",
              "grid": "grid shapes"}
    compared = ", ".join(f"{counts[kind]} {label}" for kind, label in labels.items() if counts[kind])
    total = sum(differences.values())
    if total:
        found = ", ".join(f"{kind} {number}" for kind, number in sorted(differences.items()))
        print(f"compare_layouts: FAIL, {total} difference{'' if total == 1 else 's'} ({found}) among {compared}")
        return 1
    print(f"compare_layouts: PASS, equal: die, {compared}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
