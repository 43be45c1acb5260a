#!/usr/bin/env python3
"""Floorplan check"""

import argparse
import glob
import os
import re
import sys


# Pin sides by port prefix
PIN_SIDES = [
    (re.compile(r"tok_"), "west"),
    (re.compile(r"(var|col)_"), "east"),
    (re.compile(r"(apb_|scan_|test_mode$|clk$|pclk$|rst_n$|presetn$)"), "south"),
]

# DEF orientations that keep a macro's pin edge west (N) or east (FN)
PIN_EDGE = {"N": "west", "FN": "east"}

TAP_MASTERS = re.compile(r"TAPCELL")
METAL_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return sizes


def read_def(path):
    design = {"components": [], "pins": [], "rows": [], "blockages": [], "special_pins": []}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"].append((name, master, int(x) / units, int(y) / units, orient))
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = entry.split()[1]
            design["components"].append((name, entry.split()[2], None, None, None))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        record = (name.group(1), layer.group(1) if layer else None,
                  int(place.group(1)) / units if place else None, int(place.group(2)) / units if place else None)
        design["special_pins" if special else "pins"].append(record)
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" not in entry:
                continue
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if rect:
                box = [int(v) / units for v in rect.groups()]
                design["blockages"].append(("SOFT" in entry or "PARTIAL" in entry, box))
    return design


def overlap(a, b):
    # Allow half a grid step, so that abutting shapes do not overlap by rounding
    grid = 0.0005
    return a[0] < b[2] - grid and b[0] < a[2] - grid and a[1] < b[3] - grid and b[1] < a[3] - grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", default="build/flow/place.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    aspect = float(settings["aspect_ratio"])
    halo = float(settings["macro_halo"])
    reach = float(settings["tap_reach"])
    flop_cell = settings["flop_cell"]
    scan_flop_cell = settings["scan_flop_cell"]
    print(f"check_floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    sizes = read_lef_sizes(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))))
    failures = []

    # Core outline and shape
    core = [min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), 0.0]
    row_height = sizes.get(settings["tap_cell"], (0, 0.27))[1]
    core[3] = max(r[1] for r in design["rows"]) + row_height
    core = [round(value, 4) for value in core]
    width, height = core[2] - core[0], core[3] - core[1]
    ratio = height / width
    print(f"check_floorplan: core {width:.2f} x {height:.2f} um, height over width {ratio:.2f}")
    if abs(ratio - aspect) > 0.05:
        failures.append(f"core is {ratio:.2f}:1, not {aspect}:1 taller than wide")

    # Utilization of the scan netlist and the macros over the core
    macros = []
    cells = []
    taps = []
    cell_area = 0.0
    macro_area = 0.0
    flops = 0
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            failures.append(f"{name}: no LEF size for {master}")
            continue
        if x is None:
            failures.append(f"{name} is not placed")
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        # Round to the database grid, so that a macro flush with the core edge is not counted outside it
        box = tuple(round(value, 4) for value in (x, y, x + w, y + h))
        if master.startswith("fakeram"):
            macros.append((name, master, box, orient))
            macro_area += w * h
        elif TAP_MASTERS.search(master):
            taps.append((x + w / 2, y))
        else:
            cells.append((name, box))
            cell_area += w * h
            flops += master == flop_cell
    if flop_cell in sizes and scan_flop_cell in sizes:
        cell_area += flops * (sizes[scan_flop_cell][0] - sizes[flop_cell][0]) * sizes[flop_cell][1]
    utilization = (cell_area + macro_area) / (width * height)
    print(f"check_floorplan: utilization {100 * utilization:.1f}% ({cell_area:.0f} um2 of cells with scan, {macro_area:.0f} um2 of macros)")
    if abs(utilization - target) > tolerance:
        failures.append(f"utilization {100 * utilization:.1f}% is not within {100 * tolerance:.0f} points of {100 * target:.0f}%")

    # Macros: inside the core, apart, and with their pin edge on open area
    print(f"check_floorplan: {len(macros)} macros")
    for index, (name, master, box, orient) in enumerate(macros):
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            failures.append(f"{name} lies outside the core")
        for other in macros[index + 1:]:
            if overlap(box, other[2]):
                failures.append(f"{name} overlaps {other[0]}")
        if orient not in PIN_EDGE:
            failures.append(f"{name} has orientation {orient}, which turns its pin edge away from east and west")
            continue
        if PIN_EDGE[orient] == "west":
            front = (box[0] - 2 * halo, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + 2 * halo, box[3])
        if front[0] < core[0] or front[2] > core[2]:
            failures.append(f"{name} faces its pins to the core edge")
        for other in macros:
            if other[0] != name and overlap(front, other[2]):
                failures.append(f"{name} faces its pins to {other[0]}")

    # Keep-outs: no cell in a macro halo or a hard placement blockage
    keepouts = [(f"the halo of {m[0]}", (m[2][0] - halo + 0.001, m[2][1] - halo + 0.001, m[2][2] + halo - 0.001, m[2][3] + halo - 0.001)) for m in macros]
    keepouts += [("a placement blockage", box) for soft, box in design["blockages"] if not soft]
    intruders = 0
    for name, box in cells:
        for label, keepout in keepouts:
            if overlap(box, keepout):
                intruders += 1
                if intruders <= 5:
                    failures.append(f"{name} lies in {label}")
                break
    print(f"check_floorplan: {len(cells)} cells, {intruders} in keep-outs")

    # Taps within reach along both wells of every cell
    taps_by_row = {}
    for x, y in taps:
        taps_by_row.setdefault(round(y / row_height), []).append(x)
    far = 0
    for name, box in cells:
        row = round(box[1] / row_height)
        centre = (box[0] + box[2]) / 2
        for neighbour in (row - 1, row + 1):
            nearest = min((abs(centre - x) for r in (row, neighbour) for x in taps_by_row.get(r, [])), default=float("inf"))
            if nearest > reach:
                far += 1
                if far <= 5:
                    failures.append(f"{name} lies {nearest:.1f} um from a tap")
                break
    print(f"check_floorplan: {len(taps)} taps, {far} cells beyond {reach:.0f} um")

    # Pin sides and layers
    die = design["die"]
    for name, layer, x, y in design["pins"]:
        if x is None:
            failures.append(f"pin {name} is not placed")
            continue
        if abs(x - die[0]) < 0.5:
            side = "west"
        elif abs(x - die[2]) < 0.5:
            side = "east"
        elif abs(y - die[1]) < 0.5:
            side = "south"
        else:
            side = "north"
        base = name.split("[")[0]
        wanted = next((s for pattern, s in PIN_SIDES if pattern.match(base)), None)
        if wanted is None:
            failures.append(f"pin {name} has no planned side")
        elif side != wanted:
            failures.append(f"pin {name} is on the {side} edge, not the {wanted}")
        if layer not in METAL_ORDER or METAL_ORDER.index(layer) > METAL_ORDER.index(settings["max_signal_layer"]) \
                or METAL_ORDER.index(layer) < METAL_ORDER.index(settings["min_signal_layer"]):
            failures.append(f"pin {name} is on {layer}, outside {settings['min_signal_layer']} to {settings['max_signal_layer']}")
    print(f"check_floorplan: {len(design['pins'])} signal pins")

    # Routing layers: signals M2 to M7, supply pins on M9
    if (settings["min_signal_layer"], settings["max_signal_layer"]) != ("M2", "M7"):
        failures.append(f"signal layers are {settings['min_signal_layer']} to {settings['max_signal_layer']}, not M2 to M7")
    supply_layers = {layer for _, layer, _, _ in design["special_pins"]}
    if supply_layers != {"M9"}:
        failures.append(f"supply pins are on {sorted(l for l in supply_layers if l) or 'no layer'}, not M9")

    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
