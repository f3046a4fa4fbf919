#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

PERIOD = 8.695
SETUP_UNCERTAINTY = 0.26
HOLD_UNCERTAINTY = 0.05
LATE = 1.05
EARLY = 0.95
SKEW_STEP = 0.05

MACROS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
]
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
CELL_CORNERS = {"slow": "sg13g2_stdcell_slow_1p08V_125C.lib", "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib"}
FLOP = "sg13g2_sdfrbpq_1"
SRAM_INPUTS = ["ADDR", "DIN", "BM", "WEN", "REN", "MEN"]

CLOCK_BUFFER = "sg13g2_buf_4"

# Operating points (ns, pF). Setup takes a slow data edge, hold a sharp one, which makes the
# macro's hold constraint largest.
POINT = {
    "slow": {"clock_slew": 0.15, "setup_slew": 0.20, "hold_slew": 0.08, "dout_load": 0.006, "q_load": 0.005,
             "buffer_load": 0.045},
    "fast": {"clock_slew": 0.10, "setup_slew": 0.20, "hold_slew": 0.05, "dout_load": 0.006, "q_load": 0.005,
             "buffer_load": 0.045},
}


class LibertyError(Exception):
    pass


def fail(message):
    print(f"sram_timing: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY READER

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""


def split_args(raw):
    args = []
    for item in re.findall(r'\s*("[^"]*"|[^,]+)', raw):
        item = item.strip().strip('"').strip()
        if item:
            args.append(item)
    return args


def parse_liberty(path):
    if not os.path.isfile(path):
        raise LibertyError(f"missing Liberty file {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    pos = 0
    length = len(text)
    word = re.compile(r"[A-Za-z_][\w.]*")

    def skip():
        nonlocal pos
        while pos < length and text[pos].isspace():
            pos += 1

    def body(group):
        nonlocal pos
        while True:
            skip()
            if pos >= length:
                raise LibertyError(f"{path}: unexpected end of file in {group.kind}")
            if text[pos] == "}":
                pos += 1
                return
            if text[pos] == ";":
                pos += 1
                continue
            match = word.match(text, pos)
            if not match:
                line = text.count("\n", 0, pos) + 1
                raise LibertyError(f"{path}: cannot parse near line {line}")
            key = match.group(0)
            pos = match.end()
            skip()
            if text[pos] == "(":
                end = text.index(")", pos)
                args = split_args(text[pos + 1:end])
                pos = end + 1
                skip()
                if pos < length and text[pos] == "{":
                    pos += 1
                    child = Group(key, args)
                    body(child)
                    group.groups.append(child)
                else:
                    group.complex.setdefault(key, []).append(args)
            elif text[pos] == ":":
                pos += 1
                skip()
                if text[pos] == '"':
                    end = text.index('"', pos + 1)
                    value = text[pos + 1:end]
                    pos = end + 1
                else:
                    match = re.compile(r"[^;\n}]*").match(text, pos)
                    value = match.group(0).strip()
                    pos = match.end()
                group.attrs[key] = value
            else:
                line = text.count("\n", 0, pos) + 1
                raise LibertyError(f"{path}: unexpected character near line {line}")

    body_wrapper = Group("top", [])
    text = text + "\n}"
    length = len(text)
    body(body_wrapper)
    libraries = [child for child in body_wrapper.groups if child.kind == "library"]
    if not libraries:
        raise LibertyError(f"{path}: no library group")
    root = libraries[0]
    root.path = path
    return root


def numbers(args):
    values = []
    for item in args:
        values.extend(float(value) for value in item.split(",") if value.strip())
    return values


def find_cell(library, name):
    for group in library.groups:
        if group.kind == "cell" and group.name() == name:
            return group
    raise LibertyError(f"{library.path}: no cell {name}")


def pin_groups(cell, pin):
    found = []

    def walk(group):
        for child in group.groups:
            if child.kind in ("pin", "bus") and re.sub(r"\[.*\]$", "", child.name()) == pin:
                found.append(child)
            elif child.kind == "bus":
                walk(child)

    walk(cell)
    return found


def timing_arcs(library, cell_name, pin, clock, kinds):
    cell = find_cell(library, cell_name)
    groups = pin_groups(cell, pin)
    if not groups:
        raise LibertyError(f"{library.path}: cell {cell_name} has no pin {pin}")
    arcs = []

    def collect(group):
        for child in group.groups:
            if child.kind == "timing":
                if child.attrs.get("related_pin") == clock and child.attrs.get("timing_type") in kinds:
                    arcs.append(child)
            elif child.kind == "pin":
                collect(child)

    for group in groups:
        collect(group)
    if not arcs:
        raise LibertyError(f"{library.path}: {cell_name}/{pin} has no {'/'.join(kinds)} arc to {clock}")
    return arcs


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    fraction = (value - axis[index]) / (axis[index + 1] - axis[index])
    return index, index + 1, fraction


def lookup(library, table, point):
    templates = {group.name(): group for group in library.groups if group.kind == "lu_table_template"}
    template = templates.get(table.name())
    if template is None:
        raise LibertyError(f"{library.path}: no template {table.name()}")
    variables = [template.attrs.get(f"variable_{n}") for n in (1, 2) if f"variable_{n}" in template.attrs]
    axes = []
    for n, variable in enumerate(variables, start=1):
        source = table.complex.get(f"index_{n}") or template.complex.get(f"index_{n}")
        if not source:
            raise LibertyError(f"{library.path}: {table.name()} has no index_{n}")
        if variable not in point:
            raise LibertyError(f"{library.path}: no operating point for {variable}")
        axes.append(numbers(source[0]))
    if "values" not in table.complex:
        raise LibertyError(f"{library.path}: table {table.kind} has no values")
    rows = [numbers([row]) for row in table.complex["values"][0]]
    if len(axes) == 1:
        low, high, fraction = interpolate(axes[0], point[variables[0]])
        row = rows[0]
        return row[low] + fraction * (row[high] - row[low])
    low1, high1, fraction1 = interpolate(axes[0], point[variables[0]])
    low2, high2, fraction2 = interpolate(axes[1], point[variables[1]])
    if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
        raise LibertyError(f"{library.path}: table {table.kind} does not match its index")
    near = rows[low1][low2] + fraction2 * (rows[low1][high2] - rows[low1][low2])
    far = rows[high1][low2] + fraction2 * (rows[high1][high2] - rows[high1][low2])
    return near + fraction1 * (far - near)


def arc_value(library, arcs, tables, point, pick):
    values = []
    for arc in arcs:
        for child in arc.groups:
            if child.kind in tables:
                values.append((lookup(library, child, point), child.kind))
    if not values:
        raise LibertyError(f"{library.path}: arc has no {'/'.join(tables)} table")
    return pick(values, key=lambda item: item[0])


# FIGURES

class Report:
    def __init__(self):
        self.rows = []

    def add(self, label, value, library, cell, pin, kind, table):
        self.rows.append((label, value, os.path.basename(library.path), f"{cell}/{pin}", kind, table))
        return value

    def show(self):
        width = max(len(row[0]) for row in self.rows)
        for label, value, path, pin, kind, table in self.rows:
            print(f"  {label:<{width}}  {value:7.3f}  {path}  {pin}  {kind}  {table}")


def main():
    pdk = os.environ.get("PDK_ROOT", "")
    parser = argparse.ArgumentParser(description="SRAM clock skew figures from the kit's Liberty")
    parser.add_argument("--sram-lib", default=os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/lib"))
    parser.add_argument("--cell-lib", default=os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"))
    parser.add_argument("--period", type=float, default=PERIOD, help="clk_core period in ns (8.695, or 7.407 for the speed grade)")
    parser.add_argument("--lead", type=float, action="append", default=[],
                        help="also print the budgets at this early clock (slow corner, ns); may be repeated")
    options = parser.parse_args()
    if options.period <= 0:
        fail(f"the period {options.period} ns is not positive")

    try:
        cells = {corner: parse_liberty(os.path.join(options.cell_lib, name)) for corner, name in CELL_CORNERS.items()}
        report = Report()

        # flop and clock buffer
        flop = {}
        for corner, library in cells.items():
            point = POINT[corner]
            load = {"input_net_transition": point["clock_slew"], "total_output_net_capacitance": point["q_load"]}
            arcs = timing_arcs(library, FLOP, "Q", "CLK", ["rising_edge"])
            for pick, word in ((max, "max"), (min, "min")):
                value, table = arc_value(library, arcs, ["cell_rise", "cell_fall"], load, pick)
                flop[corner, word] = report.add(f"flop clock-to-Q, {corner}, {word}", value, library, FLOP, "Q",
                                                "rising_edge", table)
            load = {"input_net_transition": point["clock_slew"], "total_output_net_capacitance": point["buffer_load"]}
            arcs = timing_arcs(library, CLOCK_BUFFER, "X", "A", ["combinational"])
            value, table = arc_value(library, arcs, ["cell_rise"], load, max)
            flop[corner, "buffer"] = report.add(f"clock buffer delay, {corner}", value, library, CLOCK_BUFFER, "X",
                                                "combinational", table)
        ratio = flop["fast", "buffer"] / flop["slow", "buffer"]

        results = []
        for macro in MACROS:
            figures = {}
            for corner, suffix in SRAM_CORNERS.items():
                sram = parse_liberty(os.path.join(options.sram_lib, f"{macro}_{suffix}.lib"))
                library = cells[corner]
                point = POINT[corner]

                # read path
                load = {"input_net_transition": point["clock_slew"], "total_output_net_capacitance": point["dout_load"]}
                arcs = timing_arcs(sram, macro, "A_DOUT", "A_CLK", ["rising_edge"])
                for pick, word in ((max, "max"), (min, "min")):
                    value, table = arc_value(sram, arcs, ["cell_rise", "cell_fall"], load, pick)
                    figures[corner, "access", word] = report.add(f"{macro} clock-to-output, {corner}, {word}", value,
                                                                 sram, macro, "A_DOUT", "rising_edge", table)
                value, table = arc_value(sram, arcs, ["rise_transition", "fall_transition"],
                                         {"total_output_net_capacitance": point["dout_load"]}, max)
                dout_slew = report.add(f"{macro} DOUT slew, {corner}", value, sram, macro, "A_DOUT", "rising_edge", table)
                constraint = {"constrained_pin_transition": dout_slew, "related_pin_transition": point["clock_slew"]}
                for kind, word in (("setup_rising", "setup"), ("hold_rising", "hold")):
                    arcs = timing_arcs(library, FLOP, "D", "CLK", [kind])
                    value, table = arc_value(library, arcs, ["rise_constraint", "fall_constraint"], constraint, max)
                    figures[corner, "register", word] = report.add(f"{macro} register {word}, {corner}", value,
                                                                   library, FLOP, "D", kind, table)

                # input pins
                for kind, word, slew in (("setup_rising", "setup", "setup_slew"), ("hold_rising", "hold", "hold_slew")):
                    worst = []
                    for pin in SRAM_INPUTS:
                        name = f"A_{pin}"
                        constraint = {"related_pin_transition": point["clock_slew"], "constrained_pin_transition": point[slew]}
                        arcs = timing_arcs(sram, macro, name, "A_CLK", [kind])
                        value, table = arc_value(sram, arcs, ["rise_constraint", "fall_constraint"], constraint, max)
                        worst.append((value, name, table))
                    value, name, table = max(worst)
                    figures[corner, "input", word] = report.add(f"{macro} input {word}, {corner}, worst", value,
                                                                sram, macro, name, kind, table)
            results.append((macro, figures))
    except LibertyError as error:
        fail(str(error))

    print("Liberty figures (ns)")
    report.show()
    print()
    for corner, point in POINT.items():
        print(f"  {corner} point: " + ", ".join(f"{key} {value}" for key, value in point.items()))
    print(f"  clock buffer delay fast/slow: {ratio:.3f}")
    print()

    required = options.period - SETUP_UNCERTAINTY
    print(f"Core period {options.period:.3f} ns")
    rows = []
    for macro, figures in results:
        read_slack = required - LATE * figures["slow", "access", "max"] - figures["slow", "register", "setup"]
        hold_slow = figures["slow", "input", "hold"] + HOLD_UNCERTAINTY - EARLY * flop["slow", "min"]
        hold_fast = figures["fast", "input", "hold"] + HOLD_UNCERTAINTY - EARLY * flop["fast", "min"]
        input_budget = required - LATE * flop["slow", "max"] - figures["slow", "input", "setup"]
        out_slow = EARLY * figures["slow", "access", "min"] - figures["slow", "register", "hold"] - HOLD_UNCERTAINTY
        out_fast = EARLY * figures["fast", "access", "min"] - figures["fast", "register", "hold"] - HOLD_UNCERTAINTY
        rows.append((macro, read_slack, hold_slow, hold_fast, input_budget, out_slow, out_fast))

    # The early clock comes from buffer delay, so it shrinks at the fast corner by the buffer ratio.
    need = max(max(row[2], row[3] / ratio) for row in rows)
    skew = math.ceil(need / SKEW_STEP - 1e-9) * SKEW_STEP
    skew_fast = skew * ratio

    print("Zero skew (ns, hold is the need at the macro inputs, slow then fast)")
    print(f"  {'macro':<32} {'read slack':>10} {'hold slow':>10} {'hold fast':>10} {'input budget':>13}"
          f" {'out hold slow':>14} {'out hold fast':>14}")
    for macro, read_slack, hold_slow, hold_fast, input_budget, out_slow, out_fast in rows:
        print(f"  {macro:<32} {read_slack:10.3f} {hold_slow:10.3f} {hold_fast:10.3f} {input_budget:13.3f}"
              f" {out_slow:14.3f} {out_fast:14.3f}")
    print()
    bad = False
    for lead in [skew] + options.lead:
        lead_fast = lead * ratio
        print(f"Early clock {lead:.2f} ns at the slow corner, {lead_fast:.2f} ns at the fast corner (ns)")
        print(f"  {'macro':<32} {'read slack':>10} {'hold left':>10} {'hold left':>10} {'input budget':>13}"
              f" {'out hold slow':>14} {'out hold fast':>14}")
        for macro, read_slack, hold_slow, hold_fast, input_budget, out_slow, out_fast in rows:
            shifted = (read_slack + lead, hold_slow - lead, hold_fast - lead_fast, input_budget - lead,
                       out_slow - lead, out_fast - lead_fast)
            print(f"  {macro:<32} {shifted[0]:10.3f} {shifted[1]:10.3f} {shifted[2]:10.3f} {shifted[3]:13.3f}"
                  f" {shifted[4]:14.3f} {shifted[5]:14.3f}")
            if lead == skew:
                bad = bad or shifted[0] < 0 or shifted[4] < 0 or shifted[5] < 0
        print()
    print(f"EARLY_CLOCK_SLOW_NS {skew:.2f}")
    print(f"EARLY_CLOCK_FAST_NS {skew_fast:.2f}")
    if bad:
        fail("the early clock leaves a negative read slack or read-data hold")


if __name__ == "__main__":
    main()
