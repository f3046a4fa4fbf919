#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

TWO_PORT_256 = "RM_IHPSG13_2P_256x32_c2_bm_bist"
TWO_PORT_512 = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SINGLE_PORT = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Stacks from top to bottom: (instance, macro, orientation) and channels between a facing pair.
WEST = [("CS1", TWO_PORT_512, "R0"), ("channel", "CS"), ("CS0", TWO_PORT_512, "MX"), ("gap",),
        ("RB1", SINGLE_PORT, "R0"), ("channel", "RB"), ("RB0", SINGLE_PORT, "MX"), ("gap",),
        ("T0", TWO_PORT_256, "R0"), ("channel", "T01"), ("T1", TWO_PORT_256, "MX"), ("gap",),
        ("T2", TWO_PORT_256, "R0"), ("channel", "T2")]
EAST = [("G0", TWO_PORT_256, "R0"), ("channel", "G01"), ("G1", TWO_PORT_256, "MX"), ("gap",),
        ("G2", TWO_PORT_256, "R0"), ("channel", "G23"), ("G3", TWO_PORT_256, "MX"), ("gap",),
        ("F0", TWO_PORT_256, "R0"), ("channel", "F"), ("F1", TWO_PORT_256, "MX")]
ONE_SIDED = {"T2"}

ROW = 3.78
METAL3_PITCH = 0.42
METAL5_PITCH = 0.42
METAL3_USABLE = 0.50
METAL5_USABLE = 0.85
FLOP_WIDTH = 16.8
CHANNEL_ROW_FILL = 0.6
SERVICE_NETS = 6  # clock, scan in, scan out, scan enable, tie low, tie high


def fail(message):
    print(f"outline: {message}", file=sys.stderr)
    sys.exit(1)


# MACRO VIEWS

def read_macro(lef_dir, name):
    path = os.path.join(lef_dir, f"{name}.lef")
    if not os.path.isfile(path):
        fail(f"missing LEF {path}")
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        fail(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    buses = {}
    tied = 0
    edge = 0
    for pin, body in re.findall(r"\n  PIN (\S+)(.*?)\n  END \1", text, re.S):
        if "USE SIGNAL" not in body:
            continue
        rect = re.search(r"RECT\s+[\d.]+\s+([\d.]+)", body)
        if not rect:
            fail(f"{path}: pin {pin} has no shape")
        if float(rect.group(1)) == 0.0:
            edge += 1
        if "BIST" in pin or "DLY" in pin:
            tied += 1
            continue
        base = re.sub(r"\[\d+\]$", "", pin)
        buses[base] = buses.get(base, 0) + 1
    if not buses:
        fail(f"{path}: no signal pins")
    return {"width": width, "height": height, "buses": buses, "tied": tied, "edge": edge,
            "signal": tied + sum(buses.values())}


def band_nets(macro, name):
    buses = macro["buses"]
    try:
        if name == SINGLE_PORT:
            registers = buses["A_DOUT"]
            nets = (buses["A_ADDR"] + buses["A_WEN"] + buses["A_REN"] + buses["A_MEN"] + buses["A_DIN"]
                    + registers + 2)
        else:
            registers = buses["A_DOUT"]
            nets = (buses["A_ADDR"] + buses["A_REN"] + buses["A_MEN"] + registers
                    + buses["B_ADDR"] + buses["B_WEN"] + buses["B_MEN"] + buses["B_DIN"])
    except KeyError as missing:
        fail(f"{name}: no pin {missing}")
    return nets, registers


# CHANNELS

def channel_widths(macros, halo, overrides):
    capacity = METAL3_USABLE / METAL3_PITCH + METAL5_USABLE / METAL5_PITCH
    channels = {}
    for stack in (WEST, EAST):
        for index, item in enumerate(stack):
            if item[0] != "channel":
                continue
            label = item[1]
            faces = [stack[index - 1]]
            if label not in ONE_SIDED:
                faces.append(stack[index + 1])
            nets = SERVICE_NETS
            registers = 0
            length = 0.0
            for face in faces:
                count, flops = band_nets(macros[face[1]], face[1])
                nets += count
                registers += flops
                length = max(length, macros[face[1]]["width"])
            halos = halo * len(faces)
            routing = nets / capacity
            register_rows = math.ceil(registers * FLOP_WIDTH / (CHANNEL_ROW_FILL * length))
            rows = max(register_rows, math.ceil(max(routing - halos, 0.0) / ROW - 1e-9))
            width = halos + rows * ROW
            if label in overrides:
                width = overrides.pop(label)
            channels[label] = {"nets": nets, "routing": routing, "rows": rows, "registers": registers,
                               "register_rows": register_rows, "width": width, "faces": len(faces)}
    if overrides:
        fail(f"unknown channel {', '.join(overrides)}")
    return channels


# STACKS

def stack_geometry(stack, macros, channels, halo):
    height = halo
    blocked = 0.0
    column = max(macros[item[1]]["width"] for item in stack if item[0] not in ("channel", "gap")) + 2 * halo
    for index, item in enumerate(stack):
        if item[0] == "channel":
            height += channels[item[1]]["width"]
            # the pin-edge halos inside the channel are blocked
            for face in (stack[index - 1], stack[index + 1] if index + 1 < len(stack) else None):
                if face and face[0] not in ("channel", "gap") and not (item[1] in ONE_SIDED and face is not stack[index - 1]):
                    blocked += (macros[face[1]]["width"] + 2 * halo) * halo
        elif item[0] == "gap":
            height += halo
            blocked += column * halo
        else:
            macro = macros[item[1]]
            height += macro["height"]
            blocked += (macro["width"] + 2 * halo) * macro["height"]
    if stack[-1][0] != "channel":
        height += halo
        blocked += column * halo
    blocked += column * halo
    return {"height": height, "blocked": blocked, "column": column}


def main():
    pdk = os.environ.get("PDK_ROOT", "")
    parser = argparse.ArgumentParser(description="Outline of the block from its cell area")
    parser.add_argument("--cell-area", type=float, required=True, help="cell area of the scan-inserted netlist, um2")
    parser.add_argument("--lef-dir", default=os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/lef"))
    parser.add_argument("--utilization", type=float, default=0.48)
    parser.add_argument("--aspect", type=float, default=1.4)
    parser.add_argument("--notch-fraction", type=float, default=0.10)
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--margin", type=float, default=10.0, help="die edge to core edge, um")
    parser.add_argument("--channel", action="append", default=[], metavar="NAME=UM")
    options = parser.parse_args()
    if options.cell_area <= 0:
        fail("the cell area must be positive")

    overrides = {}
    for item in options.channel:
        name, _, value = item.partition("=")
        try:
            overrides[name] = float(value)
        except ValueError:
            fail(f"bad channel width {item}")

    macros = {name: read_macro(options.lef_dir, name) for name in (TWO_PORT_256, TWO_PORT_512, SINGLE_PORT)}
    halo = options.halo
    margin = options.margin
    channels = channel_widths(macros, halo, overrides)
    west = stack_geometry(WEST, macros, channels, halo)
    east = stack_geometry(EAST, macros, channels, halo)

    # Solve (a H^2 + b H + c = 0) for the die height at the utilization target, with
    # W = aspect H, core = die less the margin, notch as wide as the east column.
    notch_width = east["column"] + margin
    placeable_target = options.cell_area / options.utilization
    blocked = west["blocked"] + east["blocked"]
    aspect = options.aspect
    fraction = options.notch_fraction
    a = aspect - fraction * aspect * (1 - margin / notch_width)
    b = -2 * margin * (aspect + 1)
    c = 4 * margin * margin + margin * (notch_width - margin) - blocked - placeable_target
    height_util = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)

    height_west = west["height"] + 2 * margin
    # east stack below the notch: H - k H^2 >= east height + margin, smallest such H
    k = fraction * aspect / notch_width
    need = east["height"] + margin
    if 1 - 4 * k * need < 0:
        fail("the east stack does not fit under the notch at any height")
    height_east = (1 - math.sqrt(1 - 4 * k * need)) / (2 * k)
    height = max(height_util, height_west, height_east)
    binding = {height_util: "utilization", height_west: "west stack", height_east: "east stack under the notch"}[height]
    width = aspect * height
    notch_height = fraction * width * height / notch_width
    core = (width - 2 * margin) * (height - 2 * margin)
    notch_core = (notch_width - margin) * (notch_height - margin)
    placeable = core - notch_core - blocked
    band = width - 2 * margin - west["column"] - east["column"]

    print("Macros (um)")
    for name, macro in macros.items():
        nets, registers = band_nets(macro, name)
        print(f"  {name:<34} {macro['width']:8.2f} x {macro['height']:7.2f}  signal pins {macro['signal']}"
              f" (on the pin edge {macro['edge']}, tied {macro['tied']})  nets to the band {nets}"
              f"  read registers {registers}")
    print()
    print(f"Channels (usable tracks {METAL3_USABLE / METAL3_PITCH + METAL5_USABLE / METAL5_PITCH:.3f} a um on Metal3 and Metal5)")
    for label, channel in channels.items():
        print(f"  {label:<4} nets {channel['nets']:4d}  routing {channel['routing']:6.1f} um  register rows"
              f" {channel['register_rows']}  rows {channel['rows']:3d}  pin edges {channel['faces']}"
              f"  width {channel['width']:6.2f} um")
    print()
    print(f"Cell area            {options.cell_area:12.0f} um2")
    print(f"Placeable target     {placeable_target:12.0f} um2 at {options.utilization:.0%}")
    print(f"West stack           {west['column']:8.2f} x {west['height']:8.2f} um, blocked {west['blocked']:10.0f} um2")
    print(f"East stack           {east['column']:8.2f} x {east['height']:8.2f} um, blocked {east['blocked']:10.0f} um2")
    print(f"Height needed        utilization {height_util:.1f}, west stack {height_west:.1f},"
          f" east stack {height_east:.1f} um ({binding} binds)")
    print(f"W                    {width:10.1f} um")
    print(f"H                    {height:10.1f} um")
    print(f"Notch                {notch_width:10.1f} x {notch_height:.1f} um (northeast)")
    print(f"Die area             {width * height:12.0f} um2 (less the notch {width * height - notch_width * notch_height:.0f})")
    print(f"Core band            {band:10.1f} um wide")
    print(f"Placeable core       {placeable:12.0f} um2")
    print(f"Utilization          {options.cell_area / placeable:12.3f}")


if __name__ == "__main__":
    main()
