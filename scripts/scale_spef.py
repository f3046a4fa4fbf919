import sys

if len(sys.argv) != 4:
    print("usage: scale_spef.py IN_SPEF FACTOR OUT_SPEF")
    sys.exit(1)
source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]

# Every capacitance of the nets scales by the corner's factor: net totals, ground and coupling values alike.
nets = 0
values = 0
section = None
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        if line.startswith("*D_NET"):
            words = line.split()
            if len(words) != 3:
                print("scale_spef: unread line: " + line.strip())
                sys.exit(1)
            line = "%s %s %.6g\n" % (words[0], words[1], float(words[2]) * factor)
            nets += 1
            section = None
        elif line.startswith("*"):
            section = line.split()[0]
        elif section == "*CAP" and line.strip():
            words = line.split()
            if len(words) not in (3, 4):
                print("scale_spef: unread line: " + line.strip())
                sys.exit(1)
            words[-1] = "%.6g" % (float(words[-1]) * factor)
            line = " ".join(words) + "\n"
            values += 1
        out.write(line)
if not nets or not values:
    print("scale_spef: no nets in " + source)
    sys.exit(1)
print("scale_spef: %d nets, %d capacitances times %g in %s" % (nets, values, factor, target))
