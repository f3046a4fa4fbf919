import re
import sys

TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]+)\s*;|/\*.*?\*/|\s+|[^{}\s]+', re.S)

faults = []


def fault(message):
    faults.append(message)
    print("FAULT: " + message)


def read_liberty(path):
    """Nested groups as [kind, name, attributes, children]."""
    text = open(path).read()
    root = ["root", "", {}, []]
    stack = [root]
    for match in TOKEN.finditer(text):
        if match[1]:
            group = [match[1], match[2].strip().strip('"'), {}, []]
            stack[-1][3].append(group)
            stack.append(group)
        elif match[0] == "}":
            stack.pop()
            if not stack:
                fault("%s: a closing brace without a group" % path)
                return root
        elif match[3]:
            stack[-1][2].setdefault(match[3], []).append(match[4].strip().strip('"'))
    if len(stack) != 1:
        fault("%s: %d groups are not closed" % (path, len(stack) - 1))
    return root


def pins_of(group):
    for child in group[3]:
        if child[0] == "pin":
            yield child
        elif child[0] == "bus":
            yield from pins_of(child)


if len(sys.argv) != 3 or sys.argv[2] not in ("func", "shift"):
    fault("usage: check_model.py LIBERTY func|shift")
    sys.exit(1)
path, mode = sys.argv[1:3]
library = read_liberty(path)
cells = [group for top in library[3] if top[0] == "library" for group in top[3] if group[0] == "cell"]
if len(cells) != 1:
    fault("%s holds %d cells, not one" % (path, len(cells)))
    sys.exit(1)

# In functional mode every data port is timed. In shift mode scan_en steers every flop to its scan input, so only
# the chains are.
if mode == "func":
    timed_inputs = re.compile(r"(pix_|prop_tready|reg_req|reg_we|reg_addr|reg_wdata\[([0-9]|1[01])\])")
    timed_outputs = re.compile(r"(pix_ready|prop_t|reg_)")
else:
    timed_inputs = re.compile(r"scan_in")
    timed_outputs = re.compile(r"scan_out")
constant_outputs = {"prop_tdata[63]"}

counts = {"inputs": 0, "outputs": 0, "setup": 0, "clock_to_output": 0}
for pin in pins_of(cells[0]):
    name = pin[1]
    direction = pin[2].get("direction", [""])[0]
    arcs = {(timing[2].get("timing_type", ["combinational"])[0], timing[2].get("related_pin", [""])[0])
            for timing in pin[3] if timing[0] == "timing"}
    types = {kind for kind, related in arcs}
    if direction == "input":
        counts["inputs"] += 1
        if "capacitance" not in pin[2]:
            fault("input %s has no capacitance" % name)
        if name in ("clk_core", "clk_reg"):
            if not {"min_clock_tree_path", "max_clock_tree_path"} <= types:
                fault("clock %s has no insertion delay" % name)
        elif timed_inputs.match(name):
            if not {"setup_rising", "hold_rising"} <= types:
                fault("input %s lacks a setup or hold arc (%s)" % (name, ", ".join(sorted(types)) or "none"))
            else:
                counts["setup"] += 1
    elif direction == "output":
        counts["outputs"] += 1
        if timed_outputs.match(name) and name not in constant_outputs:
            if "rising_edge" not in types:
                fault("output %s has no clock-to-output arc" % name)
            else:
                counts["clock_to_output"] += 1
    else:
        fault("pin %s has direction '%s'" % (name, direction))

print("%s: %d inputs, %d with setup and hold arcs; %d outputs, %d with clock-to-output arcs"
      % (path, counts["inputs"], counts["setup"], counts["outputs"], counts["clock_to_output"]))
if faults:
    print("MODEL FAIL: %d faults" % len(faults))
    sys.exit(1)
print("MODEL PASS")
