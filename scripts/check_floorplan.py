#!/usr/bin/env python3
"""Floorplan targets of a placed level, held against its DEF and the flow's settings."""

import argparse
import os
import re
import subprocess
import sys

# Floorplan targets by level
TARGETS = {
    "rnc_partition": {
        "settings": "flow/rnc_partition.settings.tcl",
        # standard-cell area of the synthesized netlist over the core less the SRAMs
        "utilization_target_pct": 62.0,
        "utilization_tolerance_pct": 2.0,
        # placed cells, with scan flops, buffers and the clock tree, over the same area
        "placed_utilization_max_pct": 85.0,
        # pin edge of each SRAM in the level's own frame, found by its wrapper instance
        "sram_pin_edge": {"g_fxh[1].u_fxh": "bottom", "u_spath": "top", "u_taps": "bottom", "g_fxh[0].u_fxh": "top"},
        "sram_master_pattern": r"RM_IHPSG13_1P_\w+",
        "pin_edge": "west",
        "pin_window_um": (0.0, 400.0),
        "pin_layers": ("Metal1", "Metal3", "Metal5"),
        "signal_layer_range": ("Metal1", "Metal5"),
    },
}

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

SETTINGS_DUMP = r"""
source [lindex $argv 0]
foreach name {cell_lefs tech_lef signal_layers clock_layers sram_side_halo sram_pin_channel} {
  if {![info exists $name]} {
    puts stderr "settings define no $name"
    exit 1
  }
  puts "$name=[set $name]"
}
"""


class CheckError(Exception):
    pass


def read_settings(path):
    if not os.path.isfile(path):
        raise CheckError(f"settings file {path} not found")
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP,
                            capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise CheckError(f"settings file {path} could not be read: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value
    return settings


def read_lef_macros(paths):
    macros = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF {path} not found")
        text = open(path, encoding="utf-8", errors="replace").read()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+) BY ([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if not size or not kind:
                raise CheckError(f"macro {name} in {path} has no SIZE or CLASS")
            macro = {"width": float(size.group(1)), "height": float(size.group(2)),
                     "class": kind.group(1), "pin_edges": set()}
            if macro["class"] == "BLOCK":
                for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                    if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
                        continue
                    for rect in re.finditer(r"RECT ([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+)", pin.group(2)):
                        x1, y1, x2, y2 = map(float, rect.groups())
                        macro["pin_edges"].add(edge_of(x1, y1, x2, y2, macro["width"], macro["height"]))
            macros[name] = macro
    return macros, sites


def edge_of(x1, y1, x2, y2, width, height):
    distances = {"bottom": y1, "top": height - y2, "left": x1, "right": width - x2}
    return min(distances, key=distances.get)


# Edge names after a DEF orientation, for a macro whose pins are on a given edge in N
ORIENT_EDGES = {
    "N": {"bottom": "bottom", "top": "top", "left": "left", "right": "right"},
    "FN": {"bottom": "bottom", "top": "top", "left": "right", "right": "left"},
    "S": {"bottom": "top", "top": "bottom", "left": "right", "right": "left"},
    "FS": {"bottom": "top", "top": "bottom", "left": "left", "right": "right"},
    "E": {"bottom": "left", "top": "right", "left": "top", "right": "bottom"},
    "W": {"bottom": "right", "top": "left", "left": "bottom", "right": "top"},
    "FE": {"bottom": "left", "top": "right", "left": "bottom", "right": "top"},
    "FW": {"bottom": "right", "top": "left", "left": "top", "right": "bottom"},
}


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} not found")
    text = open(path, encoding="utf-8", errors="replace").read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"DEF {path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(v) / scale for v in die.groups()), "rows": [], "components": [], "pins": []}

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, _ = row.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y), int(step_x) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"DEF {path} has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        fields = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        design["components"].append({
            "name": fields[1].replace("\\", ""), "master": fields[2],
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None})

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise CheckError(f"DEF {path} has no PINS section")
    for entry in section.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        name = entry.split()[1].replace("\\", "")
        use = re.search(r"\+ USE (\w+)", entry)
        layer = re.search(r"\+ LAYER (\w+)(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        pin = {"name": name, "use": use.group(1) if use else "SIGNAL", "layer": None, "box": None}
        if layer and place:
            x1, y1, x2, y2 = (int(v) / scale for v in layer.groups()[1:])
            px, py = int(place.group(1)) / scale, int(place.group(2)) / scale
            if place.group(3) in ("E", "W", "FE", "FW"):
                x1, y1, x2, y2 = y1, x1, y2, x2
            pin["layer"] = layer.group(1)
            pin["box"] = (px + min(x1, x2), py + min(y1, y2), px + max(x1, x2), py + max(y1, y2))
        design["pins"].append(pin)
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(level, def_path, settings_path, netlist=None):
    targets = TARGETS[level]
    failures = []
    settings = read_settings(settings_path or targets["settings"])
    lefs = settings["cell_lefs"].split()
    macros, sites = read_lef_macros(lefs)
    design = read_def(def_path)
    die = design["die"]
    print(f"{level}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    # Cells and SRAMs
    cells = []
    srams = []
    for component in design["components"]:
        macro = macros.get(component["master"])
        if macro is None:
            raise CheckError(f"{component['name']}: master {component['master']} is in no LEF")
        if component["location"] is None:
            failures.append(f"{component['name']} is not placed")
            continue
        x, y = component["location"]
        rotated = component["orient"] in ("E", "W", "FE", "FW")
        width, height = (macro["height"], macro["width"]) if rotated else (macro["width"], macro["height"])
        box = (x, y, x + width, y + height)
        if re.fullmatch(targets["sram_master_pattern"], component["master"]):
            srams.append((component, macro, box))
        elif macro["class"] == "CORE":
            cells.append((component, box))

    # Utilization
    if not design["rows"]:
        raise CheckError("the DEF has no rows")
    row_boxes = []
    for site, x, y, count_x, count_y, step in design["rows"]:
        if site not in sites:
            raise CheckError(f"row site {site} is in no LEF")
        row_boxes.append((x, y, x + count_x * step, y + count_y * sites[site][1]))
    row_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in row_boxes)
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    sram_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, _, box in srams)
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in cells)
    free_area = core_area - sram_area
    if netlist:
        synthesized = netlist_area(netlist, macros)
        utilization = 100.0 * synthesized / free_area
        target, tolerance = targets["utilization_target_pct"], targets["utilization_tolerance_pct"]
        print(f"utilization {utilization:.1f}% (synthesized cells {synthesized:.0f} um2 over core {core_area:.0f} "
              f"less SRAMs {sram_area:.0f} um2; target {target:.0f}%)")
        if abs(utilization - target) > tolerance:
            failures.append(f"utilization {utilization:.1f}% is more than {tolerance:.0f} points from {target:.0f}%")
    placed = 100.0 * cell_area / free_area
    row_density = 100.0 * cell_area / row_area
    print(f"placed utilization {placed:.1f}% (cells {cell_area:.0f} um2), {row_density:.1f}% of the rows")
    if placed > targets["placed_utilization_max_pct"]:
        failures.append(f"placed utilization {placed:.1f}% is above {targets['placed_utilization_max_pct']:.0f}%")
    if cell_area > row_area:
        failures.append(f"cells ({cell_area:.0f} um2) do not fit the rows ({row_area:.0f} um2)")

    # SRAM orientation
    found = set()
    for component, macro, box in srams:
        wrapper = next((w for w in targets["sram_pin_edge"] if re.fullmatch(rf"{re.escape(w)}[./]u_mem", component["name"])), None)
        if wrapper is None:
            failures.append(f"SRAM {component['name']} belongs to no planned wrapper")
            continue
        found.add(wrapper)
        edges = {ORIENT_EDGES[component["orient"]][edge] for edge in macro["pin_edges"]}
        want = targets["sram_pin_edge"][wrapper]
        state = "ok" if edges == {want} else "FAIL"
        print(f"SRAM {component['name']} {component['orient']} pins {'/'.join(sorted(edges))}, planned {want}: {state}")
        if edges != {want}:
            failures.append(f"SRAM {component['name']} has its pins {'/'.join(sorted(edges))}, planned {want}")
        elif want in ("top", "bottom"):
            channel = float(settings["sram_pin_channel"])
            band = (box[3] + channel, box[3] + channel + 8.0) if want == "top" else (box[1] - channel - 8.0, box[1] - channel)
            covered = max([0.0] + [max(0.0, min(row[2], box[2]) - max(row[0], box[0]))
                                   for row in row_boxes if row[1] < band[1] and band[0] < row[3]])
            if covered < 0.9 * (box[2] - box[0]):
                failures.append(f"SRAM {component['name']} faces no cell band beyond its pin channel")
        if not (die[0] <= box[0] and box[2] <= die[2] and die[1] <= box[1] and box[3] <= die[3]):
            failures.append(f"SRAM {component['name']} lies outside the die")
    for wrapper in targets["sram_pin_edge"]:
        if wrapper not in found:
            failures.append(f"no SRAM found inside {wrapper}")

    # SRAM halos
    side = float(settings["sram_side_halo"])
    channel = float(settings["sram_pin_channel"])
    intruders = 0
    for component, macro, box in srams:
        keep_out = (box[0] - side, box[1] - channel, box[2] + side, box[3] + channel)
        for cell, cell_box in cells:
            if overlaps(cell_box, keep_out):
                intruders += 1
                if intruders <= 10:
                    failures.append(f"cell {cell['name']} lies in the halo of {component['name']}")
    print(f"SRAM halos ({side} um at the sides, {channel} um at the pin edges): {intruders} cells inside")
    if intruders > 10:
        failures.append(f"{intruders - 10} more cells lie in SRAM halos")

    # Pins
    low, high = targets["pin_window_um"]
    pin_count = 0
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        pin_count += 1
        if pin["box"] is None:
            failures.append(f"pin {pin['name']} is not placed")
            continue
        x1, y1, x2, y2 = pin["box"]
        on_edge = x1 <= die[0] + 0.001 if targets["pin_edge"] == "west" else False
        if not on_edge:
            failures.append(f"pin {pin['name']} is not on the {targets['pin_edge']} edge")
        if not (die[1] + low <= y1 and y2 <= die[1] + high):
            failures.append(f"pin {pin['name']} at y {y1:.2f} um is outside {low:.0f} to {high:.0f} um")
        if pin["layer"] not in targets["pin_layers"]:
            failures.append(f"pin {pin['name']} is on {pin['layer']}, not a horizontal layer")
    print(f"{pin_count} signal pins checked against the {targets['pin_edge']} edge, {low:.0f} to {high:.0f} um")
    if pin_count == 0:
        failures.append("the DEF has no signal pins")

    # Routing layers
    lowest, highest = (LAYER_ORDER.index(name) for name in targets["signal_layer_range"])
    for name in ("signal_layers", "clock_layers"):
        layers = settings[name].split()
        if len(layers) != 2 or any(layer not in LAYER_ORDER for layer in layers):
            failures.append(f"settings {name} '{settings[name]}' is not a pair of layers")
            continue
        bottom, top = (LAYER_ORDER.index(layer) for layer in layers)
        print(f"{name} {layers[0]} to {layers[1]}")
        if bottom < lowest or top > highest:
            failures.append(f"settings {name} {layers[0]}-{layers[1]} leave "
                            f"{targets['signal_layer_range'][0]}-{targets['signal_layer_range'][1]}")
    return failures


def netlist_area(path, macros):
    """Standard-cell area of a Verilog netlist, by the cells' LEF sizes."""
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} not found")
    with open(path) as handle:
        text = handle.read()
    area = 0.0
    count = 0
    for master in re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", text, re.M):
        macro = macros.get(master)
        if macro is None:
            raise CheckError(f"cell {master} of the netlist is in no LEF")
        area += macro["width"] * macro["height"]
        count += 1
    if count == 0:
        raise CheckError(f"netlist {path} has no standard cells")
    return area


def main():
    parser = argparse.ArgumentParser(description="Floorplan targets of a placed level")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--settings", help="settings file, default the level's own")
    parser.add_argument("--netlist", help="synthesized netlist, for the utilization target")
    args = parser.parse_args()
    try:
        failures = check(args.level, args.def_file, args.settings, args.netlist)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"check_floorplan {args.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
