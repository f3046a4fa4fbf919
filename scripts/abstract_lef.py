import argparse
import re
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
SCALE = 1000


def fail(message):
    print("abstract_lef: " + message)
    sys.exit(1)


def to_dbu(text):
    return int(round(float(text) * SCALE))


# GEOMETRY
def subtract(region, holes):
    """Rectangles that cover the region rectangle outside every hole."""
    x0, y0, x1, y1 = region
    cut = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in holes]
    cut = [h for h in cut if h[0] < h[2] and h[1] < h[3]]
    xs = sorted({x0, x1} | {h[0] for h in cut} | {h[2] for h in cut})
    ys = sorted({y0, y1} | {h[1] for h in cut} | {h[3] for h in cut})
    runs = {}
    result = []
    for j in range(len(ys) - 1):
        yc = (ys[j] + ys[j + 1]) / 2
        row = [h for h in cut if h[1] < yc < h[3]]
        band = []
        start = None
        for i in range(len(xs) - 1):
            xc = (xs[i] + xs[i + 1]) / 2
            free = not any(h[0] < xc < h[2] for h in row)
            if free and start is None:
                start = xs[i]
            if not free and start is not None:
                band.append((start, xs[i]))
                start = None
        if start is not None:
            band.append((start, xs[-1]))
        grown = {}
        for run in band:
            grown[run] = runs.pop(run, ys[j])
        for run, bottom in runs.items():
            result.append((run[0], bottom, run[1], ys[j]))
        runs = grown
    for run, bottom in runs.items():
        result.append((run[0], bottom, run[1], ys[-1]))
    return sorted(result)


# INPUTS
parser = argparse.ArgumentParser()
parser.add_argument("router_lef")
parser.add_argument("final_def")
parser.add_argument("tech_lef")
parser.add_argument("out_lef")
parser.add_argument("--no-notch", action="store_true", help="the outline is a plain rectangle")
arguments = parser.parse_args()
router_lef, final_def, tech_lef, out_lef = arguments.router_lef, arguments.final_def, arguments.tech_lef, arguments.out_lef
lef = open(router_lef).read()
obs_start = lef.find("\n  OBS\n")
if obs_start < 0:
    fail("no OBS section in " + router_lef)
obs_end = lef.index("\n  END\n", obs_start) + len("\n  END\n")

pins = []
for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", lef, re.S):
    use = re.search(r"USE (\w+) ;", body)
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            pins.append((name, use[1] if use else "SIGNAL", layer, tuple(to_dbu(v) for v in words[1:5])))
if not pins:
    fail("no pin shapes in " + router_lef)

definition = open(final_def).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", definition)[1])
if units != SCALE:
    fail("DEF units of %d per micron" % units)
die = tuple(int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", definition).groups())
blocked = {}
for layer, *box in re.findall(r"- LAYER (\S+) RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", definition):
    blocked.setdefault(tuple(int(v) for v in box), set()).add(layer)
notches = [box for box, layers in blocked.items() if set(SIGNAL_LAYERS + [SUPPLY_LAYER]) <= layers]
if arguments.no_notch:
    if notches:
        fail("expected no blockage on every layer in a plain outline, found %s" % notches)
    notch = None
elif len(notches) != 1 or notches[0][2:] != die[2:]:
    fail("expected one blockage on every layer at the northeast corner, found %s" % notches)
else:
    notch = notches[0]

spacing = {}
technology = open(tech_lef).read()
for layer in SIGNAL_LAYERS + [SUPPLY_LAYER]:
    body = re.search(r"\nLAYER %s\n(.*?)\nEND %s\n" % (layer, layer), technology, re.S)
    if not body:
        fail("layer %s is not in %s" % (layer, tech_lef))
    plain = re.search(r"\n\s*SPACING\s+([0-9.]+)\s*;", body[1])
    table = re.search(r"SPACINGTABLE.*?\n\s*WIDTH\s+[0-9.]+\s+(.*?)\n", body[1], re.S)
    if plain:
        spacing[layer] = to_dbu(plain[1])
    elif table:
        spacing[layer] = max(to_dbu(v) for v in table[1].replace(";", " ").split())
    else:
        fail("no spacing for %s in %s" % (layer, tech_lef))

# OBSTRUCTIONS
# Every layer of the block is covered outside the notch, or over the whole die in a plain outline. Each pin keeps a
# pocket of one spacing on its own layer, and TopMetal1 is open over the supply pins, where the SoC lands its vias.
if notch:
    regions = [(die[0], die[1], die[2], notch[1]), (die[0], notch[1], notch[0], die[3])]
else:
    regions = [die]
lines = ["  OBS"]
for layer in SIGNAL_LAYERS + [SUPPLY_LAYER]:
    gap = spacing[layer]
    holes = [(b[0] - gap, b[1] - gap, b[2] + gap, b[3] + gap) for name, use, pin_layer, b in pins if pin_layer == layer]
    lines.append("    LAYER %s ;" % layer)
    for region in regions:
        for box in subtract(region, holes):
            lines.append("      RECT %s ;" % " ".join("%.3f" % (v / SCALE) for v in box))
lines.append("  END")

with open(out_lef, "w") as out:
    out.write(lef[:obs_start + 1] + "\n".join(lines) + "\n" + lef[obs_end:])
if notch:
    print("abstract_lef: %d pin shapes, notch %.1f x %.1f um kept open, %s written"
          % (len(pins), (notch[2] - notch[0]) / SCALE, (notch[3] - notch[1]) / SCALE, out_lef))
else:
    print("abstract_lef: %d pin shapes, no notch, %s written" % (len(pins), out_lef))
