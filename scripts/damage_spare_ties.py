#!/usr/bin/env python3
"""Writes a copy of a routed DEF with damaged spare tie nets."""
import re
import sys

USAGE = """usage: damage_spare_ties.py wire SOURCE TARGET CELL_LEF CHECK_LOG
       damage_spare_ties.py statement SOURCE TARGET"""
TIE_NET = re.compile(r"\n\s*- (spare_g\d+_tie_net_\d+) [^;]*;")


def tie_statements(text):
    start = text.index("\nNETS ")
    stop = text.index("\nEND NETS", start)
    return [match for match in TIE_NET.finditer(text, start, stop)]


def pin_rect(lef_file, master, pin):
    lef = open(lef_file).read()
    macro = re.search(rf"^MACRO {master}\n(.*?)^END {master}\n", lef, re.S | re.M)
    if not macro:
        sys.exit(f"damage_spare_ties: no cell {master} in {lef_file}")
    size = re.search(r"SIZE (\S+) BY (\S+) ;", macro[1])
    body = re.search(rf"^\s*PIN {re.escape(pin)}\n(.*?)^\s*END {re.escape(pin)}\n", macro[1], re.S | re.M)
    if not size or not body:
        sys.exit(f"damage_spare_ties: no pin {pin} on {master}")
    layer = None
    for line in body[1].splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "Metal1":
            return [float(value) for value in words[1:5]], (float(size[1]), float(size[2]))
    sys.exit(f"damage_spare_ties: pin {pin} of {master} has no Metal1 rectangle")


def placed(text, inst):
    match = re.search(rf"\n\s*- {re.escape(inst)} (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not match:
        sys.exit(f"damage_spare_ties: {inst} is not placed")
    return match[1], int(match[2]), int(match[3]), match[4]


def pin_middle(rect, size, location, orient, units):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "FN", "FS", "S"):
        sys.exit(f"damage_spare_ties: orientation {orient} is not handled")
    return location[0] + round((x0 + x1) / 2 * units), location[1] + round((y0 + y1) / 2 * units)


# A Metal1 wire from the middle of the pin of the first tied input that the check of the source does not list already.
def damage_wire(source, target, lef_file, log_file):
    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    listed = set(re.findall(r"^spare tie: spare input (\S+) ", open(log_file).read(), re.M))
    for match in tie_statements(text):
        statement = match[0]
        if "+ ROUTED" not in statement:
            continue
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]):
            if "_tie_" in inst or f"{inst}/{pin}" in listed:
                continue
            master, x, y, orient = placed(text, inst)
            rect, size = pin_rect(lef_file, master, pin)
            px, py = pin_middle(rect, size, (x, y), orient, units)
            wire = f"\n      NEW Metal1 ( {px} {py} ) ( {px + units} {py} )"
            end = match.end() - 1
            open(target, "w").write(text[:end] + wire + " " + text[end:])
            print(f"{inst}/{pin}")
            return
    sys.exit("damage_spare_ties: every routed tie input is listed already")


# The first routed tie net loses its routing, and the first via of the second one is turned, which the DEF allows and
# the check does not read.
def damage_statement(source, target):
    text = open(source).read()
    routed = [match for match in tie_statements(text) if "+ ROUTED" in match[0]]
    if len(routed) < 2:
        sys.exit("damage_spare_ties: fewer than two routed tie nets")
    first, second = routed[0], routed[1]
    unrouted = re.sub(r"\s*\+ ROUTED .*;", " ;", first[0], flags=re.S)
    routing = second[0].index("+ ROUTED")
    via = next((match for match in re.finditer(r"\) ([A-Za-z]\S*)", second[0][routing:])
                if match[1] not in ("NEW", "RECT", "MASK", "VIRTUAL")), None)
    if not via:
        sys.exit(f"damage_spare_ties: {second[1]} has no via")
    offset = routing + via.end()
    turned = second[0][:offset] + " FS" + second[0][offset:]
    text = text[:first.start()] + unrouted + text[first.end():second.start()] + turned + text[second.end():]
    open(target, "w").write(text)
    print(first[1], second[1])


def main():
    if sys.argv[1:2] == ["wire"] and len(sys.argv) == 6:
        damage_wire(*sys.argv[2:6])
    elif sys.argv[1:2] == ["statement"] and len(sys.argv) == 4:
        damage_statement(*sys.argv[2:4])
    else:
        sys.exit(USAGE)


if __name__ == "__main__":
    main()
