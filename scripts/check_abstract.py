import argparse
import re
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
SOC_LAYER = "TopMetal2"
POCKET = 2000                 # widest opening left around a pin, in nm
SCALE = 1000

faults = []


def fault(message):
    faults.append(message)
    print("FAULT: " + message)


def to_dbu(text):
    return int(round(float(text) * SCALE))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(region, holes):
    x0, y0, x1, y1 = region
    cut = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in holes]
    cut = [h for h in cut if h[0] < h[2] and h[1] < h[3]]
    xs = sorted({x0, x1} | {h[0] for h in cut} | {h[2] for h in cut})
    ys = sorted({y0, y1} | {h[1] for h in cut} | {h[3] for h in cut})
    left = []
    for j in range(len(ys) - 1):
        yc = (ys[j] + ys[j + 1]) / 2
        row = [h for h in cut if h[1] < yc < h[3]]
        for i in range(len(xs) - 1):
            xc = (xs[i] + xs[i + 1]) / 2
            if not any(h[0] < xc < h[2] for h in row):
                left.append((xs[i], ys[j], xs[i + 1], ys[j + 1]))
    return left


# READERS
def read_lef(path):
    text = open(path).read()
    macro = re.search(r"\nMACRO (\S+)\n(.*?)\nEND \1\b", text, re.S)
    if not macro:
        fault("%s defines no macro" % path)
        return None
    size = re.search(r"\n\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", macro[2])
    pins = {}
    obstructions = []
    layer = None
    section = None
    for line in macro[2].splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            section = words[1]
            pins[section] = {"direction": None, "use": "SIGNAL", "shapes": set()}
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(to_dbu(v) for v in words[1:5])
            if section == "OBS":
                obstructions.append((layer, box))
            elif section in pins:
                pins[section]["shapes"].add((layer, box))
            else:
                fault("%s: a RECT outside a pin or OBS: %s" % (path, line.strip()))
        elif words[0] == "DIRECTION" and section in pins:
            pins[section]["direction"] = words[1]
        elif words[0] == "USE" and section in pins:
            pins[section]["use"] = words[1]
        elif words[0] == "POLYGON":
            fault("%s: polygons are not read: %s" % (path, line.strip()))
    return {"name": macro[1], "size": (to_dbu(size[1]), to_dbu(size[2])) if size else None,
            "pins": pins, "obstructions": obstructions}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)[1])
    if units != SCALE:
        fault("%s has %d units per micron" % (path, units))
    die = tuple(int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text).groups())
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = set()
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place or place[3] != "N":
                fault("pin %s: placement not read (%s)" % (name, place[0] if place else "none"))
                continue
            x, y = int(place[1]), int(place[2])
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                a, b, c, d = (int(v) for v in box)
                shapes.add((layer, (x + a, y + b, x + c, y + d)))
        pins[name] = {"direction": direction[1] if direction else None, "use": use[1] if use else "SIGNAL",
                      "shapes": shapes}
    return die, pins


def pin_table(pins):
    return {(name, pin["direction"], pin["use"], layer, box) for name, pin in pins.items() for layer, box in pin["shapes"]}


# PIN COMPARISON OF TWO ABSTRACTS
def compare_pins(first_path, second_path):
    first = read_lef(first_path)
    second = read_lef(second_path)
    if first is None or second is None:
        return
    if first["size"] != second["size"]:
        fault("sizes differ: %s and %s" % (first["size"], second["size"]))
    a = pin_table(first["pins"])
    b = pin_table(second["pins"])
    for row in sorted(a - b)[:20]:
        fault("only in %s: pin %s %s %s %s %s" % (first_path, *row))
    for row in sorted(b - a)[:20]:
        fault("only in %s: pin %s %s %s %s %s" % (second_path, *row))
    if not a:
        fault("no pins read")
    print("pins compared: %d in %s, %d in %s, %d shapes in common"
          % (len(first["pins"]), first_path, len(second["pins"]), second_path, len(a & b)))


# ABSTRACT AGAINST THE ROUTED LAYOUT
def check_abstract(lef_path, def_path, notch_size):
    abstract = read_lef(lef_path)
    die, def_pins = read_def(def_path)
    if abstract is None:
        return
    notch = None
    if notch_size:
        width, height = to_dbu(notch_size[0]), to_dbu(notch_size[1])
        notch = (die[2] - width, die[3] - height, die[2], die[3])
    if abstract["size"] != (die[2] - die[0], die[3] - die[1]):
        fault("abstract size %s differs from the die %s" % (abstract["size"], die))
    lef_pins = abstract["pins"]

    # Nothing of the block may reach into the notch, and TopMetal2 belongs to the SoC.
    for name, pin in lef_pins.items():
        for layer, box in pin["shapes"]:
            if notch and overlaps(box, notch):
                fault("pin %s on %s at %s lies in the notch" % (name, layer, box))
            if layer == SOC_LAYER:
                fault("pin %s has a shape on %s" % (name, layer))
    for layer, box in abstract["obstructions"]:
        if notch and overlaps(box, notch):
            fault("obstruction on %s at %s lies in the notch" % (layer, box))
        if layer == SOC_LAYER:
            fault("obstruction on %s at %s" % (layer, box))

    # Outside the notch, or over the whole die in a plain outline, each layer is obstructed except around its own pins.
    if notch:
        region = [(die[0], die[1], die[2], notch[1]), (die[0], notch[1], notch[0], die[3])]
    else:
        region = [die]
    supply = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    for layer in SIGNAL_LAYERS + [SUPPLY_LAYER]:
        covered = [box for obstruction_layer, box in abstract["obstructions"] if obstruction_layer == layer]
        if not covered:
            fault("no obstruction on %s" % layer)
            continue
        owners = [box for name, pin in lef_pins.items() for pin_layer, box in pin["shapes"]
                  if pin_layer == layer and (layer != SUPPLY_LAYER or name in supply)]
        pockets = [(a - POCKET, b - POCKET, c + POCKET, d + POCKET) for a, b, c, d in owners]
        open_area = 0
        for part in region:
            for gap in subtract(part, covered):
                open_area += (gap[2] - gap[0]) * (gap[3] - gap[1])
                for rest in subtract(gap, pockets):
                    fault("%s is open at %s, away from any pin" % (layer, rest))
                    break
        if layer == SUPPLY_LAYER:
            for box in owners:
                for obstruction in covered:
                    if overlaps(box, obstruction):
                        fault("supply pin shape %s on %s is obstructed" % (box, layer))
                        break
        print("%-9s %4d obstructions, %.1f um2 open around %d pin shapes"
              % (layer, len(covered), open_area / SCALE / SCALE, len(owners)))

    # Pins sit on the layers and rectangles of the routed DEF.
    expected = pin_table(def_pins)
    found = pin_table(lef_pins)
    for row in sorted(expected - found)[:20]:
        fault("DEF pin %s %s %s on %s at %s is not in the abstract" % row)
    for row in sorted(found - expected)[:20]:
        fault("abstract pin %s %s %s on %s at %s is not in the DEF" % row)
    print("pins: %d in the DEF, %d in the abstract, %d shapes" % (len(def_pins), len(lef_pins), len(found)))


parser = argparse.ArgumentParser()
parser.add_argument("files", nargs=2)
outline = parser.add_mutually_exclusive_group()
outline.add_argument("--notch", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
outline.add_argument("--no-notch", action="store_true", help="the outline is a plain rectangle")
parser.add_argument("--compare-pins", action="store_true")
arguments = parser.parse_args()
if arguments.compare_pins:
    compare_pins(*arguments.files)
elif arguments.notch:
    check_abstract(arguments.files[0], arguments.files[1], arguments.notch)
elif arguments.no_notch:
    check_abstract(arguments.files[0], arguments.files[1], None)
else:
    fault("give --notch WIDTH HEIGHT, --no-notch or --compare-pins")
if faults:
    print("ABSTRACT FAIL: %d faults" % len(faults))
    sys.exit(1)
print("ABSTRACT PASS")
