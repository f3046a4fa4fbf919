import sys

if len(sys.argv) != 6:
    print("usage: damage_spef.py SPEF NET INSTANCE PIN OHMS")
    sys.exit(1)
path, net, instance, pin, ohms = sys.argv[1:]

# NAME MAP
with open(path) as lines:
    text = lines.read().split("\n")
names = {}
for line in text:
    if line.startswith("*D_NET"):
        break
    words = line.split()
    if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
        names[words[1].replace("\\", "")] = words[0]
net_key = names.get(net, net)
node = names.get(instance.replace("\\", ""), instance) + ":" + pin

# The resistors that end on the pin, inside the net's section, take the given value.
changed = 0
inside = False
section = None
for index, line in enumerate(text):
    if line.startswith("*D_NET"):
        inside = line.split()[1] == net_key
        section = None
    elif line.startswith("*END"):
        inside = False
    elif line.startswith("*RES") or line.startswith("*CAP") or line.startswith("*CONN"):
        section = line.split()[0]
    elif inside and section == "*RES" and line.strip():
        words = line.split()
        if len(words) == 4 and node in words[1:3]:
            words[3] = ohms
            text[index] = " ".join(words)
            changed += 1
if not changed:
    print(f"damage_spef: no resistor of {net} ends on {node}")
    sys.exit(1)
with open(path, "w") as out:
    out.write("\n".join(text))
print(f"damage_spef: {changed} resistors of {net} at {instance}/{pin} set to {ohms} ohm")
