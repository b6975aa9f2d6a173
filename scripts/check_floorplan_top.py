#!/usr/bin/env python3
"""Floorplan targets of the placed top level, held against its DEF and the flow's settings."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, ORIENT_EDGES, LAYER_ORDER, edge_of, overlaps, read_def, read_lef_macros  # noqa: E402

# Floorplan targets of the top
TARGETS = {
    "aspect": 1.30,
    "aspect_tolerance": 0.01,
    "die_area_max_um2": 7.0e6,
    "channel_max_um": 40.0,
    "phy_halo_um": 25.0,
    "pin_band_um": 400.0,
    "partitions": {
        "u_part0": ("north", "west", "FN"),
        "u_part1": ("north", "east", "N"),
        "u_part2": ("south", "west", "S"),
        "u_part3": ("south", "east", "FS"),
    },
    "phy": "u_phy",
    "sram_master": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "line_pins": ("line_p", "line_n"),
    "fences": ("phy_io", "port0", "port1", "port2", "port3"),
    "signal_layer_range": ("Metal1", "Metal5"),
    "supply_layer_range": ("Metal1", "TopMetal2"),
}

SETTINGS_DUMP = r"""
source [lindex $argv 0]
foreach name {tech_lef cell_lef sram_lef partition_lef phy_lef signal_layers} {
  if {![info exists $name]} {
    puts stderr "settings define no $name"
    exit 1
  }
  puts "$name=[set $name]"
}
"""

TOLERANCE = 0.01


def read_settings(path):
    if not os.path.isfile(path):
        raise CheckError(f"settings file {path} not found")
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP,
                            capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise CheckError(f"settings file {path} could not be read: {result.stderr.strip()}")
    return dict(line.partition("=")[::2] for line in result.stdout.splitlines())


def read_block_pins(path, macro_name):
    """Signal pin rectangles of one BLOCK macro, in its own frame."""
    text = open(path, encoding="utf-8", errors="replace").read()
    match = re.search(rf"^MACRO {re.escape(macro_name)}\b(.*?)^END {re.escape(macro_name)}", text, re.S | re.M)
    if not match:
        raise CheckError(f"macro {macro_name} not found in {path}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", match.group(1), re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        rects = []
        layer = None
        for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", pin.group(2)):
            if token.group(1):
                layer = token.group(1)
            else:
                rects.append((layer,) + tuple(float(v) for v in token.groups()[1:]))
        if not rects:
            raise CheckError(f"pin {pin.group(1)} of {macro_name} has no shape")
        pins[pin.group(1)] = rects
    return pins


def transform(rect, x, y, width, height, orient):
    """A rectangle of a macro's own frame, placed at (x, y) in a DEF orientation without rotation."""
    x1, y1, x2, y2 = rect
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "FN", "S", "FS"):
        raise CheckError(f"orientation {orient} is not handled")
    return (x + x1, y + y1, x + x2, y + y2)


def read_sections(path):
    """Halos, blockages, regions and wiring layers, which the common reader leaves out."""
    text = open(path, encoding="utf-8", errors="replace").read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    halos = {}
    for match in re.finditer(r"^\s*- (\S+) \S+ .*?\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", text, re.M):
        halos[match.group(1).replace("\\", "")] = tuple(int(v) / scale for v in match.groups()[1:])
    blockages = {"placement": [], "routing": []}
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        entry = " ".join(entry.split())
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not rect:
            continue
        box = tuple(int(v) / scale for v in rect.groups())
        layer = re.search(r"- LAYER (\w+)", entry)
        if layer:
            blockages["routing"].append((layer.group(1), box))
        elif entry.startswith("- PLACEMENT"):
            blockages["placement"].append(box)
    regions = {}
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if match:
            regions[match.group(1)] = tuple(int(v) / scale for v in match.groups()[1:])
    special = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for match in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+) (?:\+ SHAPE \w+ )?\( (-?\d+) (-?\d+)(?: \d+)? \) "
                             r"\( (\*|-?\d+) (\*|-?\d+)(?: \d+)? \)", section.group(1) if section else ""):
        layer, half = match.group(1), int(match.group(2)) / scale / 2
        x1, y1 = int(match.group(3)) / scale, int(match.group(4)) / scale
        x2 = x1 if match.group(5) == "*" else int(match.group(5)) / scale
        y2 = y1 if match.group(6) == "*" else int(match.group(6)) / scale
        if y1 == y2:
            special.append((layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half))
        else:
            special.append((layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
    signal_layers = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for match in re.finditer(r"(?:ROUTED|NEW) (\w+)", section.group(1) if section else ""):
        signal_layers.add(match.group(1))
    return halos, blockages, regions, special, signal_layers


def covered(box, rects):
    """Whether the union of rects covers box, tested on a grid of points inside it."""
    steps = 8
    for i in range(steps + 1):
        for j in range(steps + 1):
            x = box[0] + (box[2] - box[0]) * (0.01 + 0.98 * i / steps)
            y = box[1] + (box[3] - box[1]) * (0.01 + 0.98 * j / steps)
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                return False
    return True


def check(def_path, settings_path):
    failures = []
    settings = read_settings(settings_path)
    lefs = [settings[name] for name in ("tech_lef", "cell_lef", "sram_lef", "partition_lef", "phy_lef")]
    macros, _ = read_lef_macros(lefs)
    design = read_def(def_path)
    halos, blockages, regions, special, signal_layers = read_sections(def_path)
    die = design["die"]
    components = {component["name"]: component for component in design["components"]}

    def placed_box(name):
        component = components.get(name)
        if component is None:
            raise CheckError(f"{name} is not in the DEF")
        if component["location"] is None:
            raise CheckError(f"{name} is not placed")
        macro = macros[component["master"]]
        x, y = component["location"]
        return component, macro, (x, y, x + macro["width"], y + macro["height"])

    # Die
    width, height = die[2] - die[0], die[3] - die[1]
    aspect, area = width / height, width * height
    print(f"die {width:.2f} x {height:.2f} um, {area / 1e6:.3f} mm2, aspect {aspect:.3f}:1")
    if abs(aspect - TARGETS["aspect"]) > TARGETS["aspect_tolerance"]:
        failures.append(f"die aspect {aspect:.3f}:1 is not {TARGETS['aspect']:.2f}:1")
    if area > TARGETS["die_area_max_um2"]:
        failures.append(f"die area {area / 1e6:.3f} mm2 is above {TARGETS['die_area_max_um2'] / 1e6:.1f} mm2")

    # Partitions
    centre_y = (die[1] + die[3]) / 2
    boxes = {}
    spine = [die[0], die[2]]
    for name, (row, side, orient) in TARGETS["partitions"].items():
        component, macro, box = placed_box(name)
        boxes[name] = box
        state = "ok" if component["orient"] == orient else "FAIL"
        print(f"{name} {component['master']} {component['orient']} at ({box[0]:.2f}, {box[1]:.2f}), planned {orient}: {state}")
        if component["orient"] != orient:
            failures.append(f"{name} is {component['orient']}, planned {orient}")
            continue
        corner_x = box[0] - die[0] if side == "west" else die[2] - box[2]
        corner_y = die[3] - box[3] if row == "north" else box[1] - die[1]
        if corner_x > 1.0 or corner_y > 1.0:
            failures.append(f"{name} is {corner_x:.2f} um and {corner_y:.2f} um from its {row}-{side} corner")
        inner = "right" if side == "west" else "left"
        pins = read_block_pins(settings["partition_lef"], component["master"])
        edges = {ORIENT_EDGES[orient][edge_of(*rect[1:], macro["width"], macro["height"])]
                 for rects in pins.values() for rect in rects}
        if edges != {inner}:
            failures.append(f"{name} has pins on its {'/'.join(sorted(edges))} edge, not the {inner} edge facing the spine")
        far = 0.0
        for rects in pins.values():
            for rect in rects:
                placed = transform(rect[1:], box[0], box[1], macro["width"], macro["height"], orient)
                far = max(far, abs(placed[1] - centre_y), abs(placed[3] - centre_y))
        print(f"{name}: {len(pins)} pins, farthest {far:.1f} um from the die's centre line")
        if far > TARGETS["pin_band_um"]:
            failures.append(f"{name} has pins {far:.1f} um from the die's centre line, over {TARGETS['pin_band_um']:.0f} um")
        if side == "west":
            spine[0] = max(spine[0], box[2])
        else:
            spine[1] = min(spine[1], box[0])
    names = list(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlaps(boxes[first], boxes[second]):
                failures.append(f"{first} and {second} overlap")
    print(f"spine x {spine[0]:.2f} to {spine[1]:.2f} um ({spine[1] - spine[0]:.2f} um)")

    # Channels between north and south partitions
    for north, south in (("u_part0", "u_part2"), ("u_part1", "u_part3")):
        channel = boxes[north][1] - boxes[south][3]
        print(f"channel {north}/{south}: {channel:.2f} um")
        if channel > TARGETS["channel_max_um"]:
            failures.append(f"channel between {north} and {south} is {channel:.2f} um, over {TARGETS['channel_max_um']:.0f} um")

    # PHY and its halo
    phy, phy_macro, phy_box = placed_box(TARGETS["phy"])
    print(f"{TARGETS['phy']} {phy['orient']} at ({phy_box[0]:.2f}, {phy_box[1]:.2f})")
    if phy["orient"] != "N":
        failures.append(f"{TARGETS['phy']} is {phy['orient']}, not N")
    if abs(phy_box[1] - die[1]) > TOLERANCE:
        failures.append(f"{TARGETS['phy']}'s south edge is {phy_box[1] - die[1]:.2f} um from the outline")
    if phy_box[0] < spine[0] or phy_box[2] > spine[1]:
        failures.append(f"{TARGETS['phy']} leaves the spine")
    keep = TARGETS["phy_halo_um"]
    halo = halos.get(TARGETS["phy"])
    if halo is None or min(halo[0], halo[2], halo[3]) < keep - TOLERANCE:
        failures.append(f"{TARGETS['phy']} has no {keep:.0f} um HALO in the DEF")
    keep_out = (max(die[0], phy_box[0] - keep), die[1], min(die[2], phy_box[2] + keep), phy_box[3] + keep)
    if not covered(keep_out, blockages["placement"]):
        failures.append(f"no placement blockage covers {TARGETS['phy']}'s halo")
    for strip in ((keep_out[0], keep_out[1], phy_box[0], keep_out[3]), (phy_box[2], keep_out[1], keep_out[2], keep_out[3])):
        open_layers = [layer for layer in LAYER_ORDER[:5]
                       if not covered(strip, [box for name, box in blockages["routing"] if name == layer])]
        if open_layers:
            failures.append(f"{', '.join(open_layers)} open in the halo beside {TARGETS['phy']} "
                            f"at x {strip[0]:.2f} to {strip[2]:.2f} um")
    intruders = []
    for component in design["components"]:
        macro = macros.get(component["master"])
        if macro is None:
            raise CheckError(f"{component['name']}: master {component['master']} is in no LEF")
        if macro["class"] != "CORE" or component["location"] is None:
            continue
        x, y = component["location"]
        if overlaps((x, y, x + macro["width"], y + macro["height"]), keep_out):
            intruders.append(component["name"])
    print(f"{TARGETS['phy']} halo {keep:.0f} um: {len(intruders)} cells inside")
    for name in intruders[:10]:
        failures.append(f"cell {name} lies in {TARGETS['phy']}'s halo")
    if len(intruders) > 10:
        failures.append(f"{len(intruders) - 10} more cells lie in {TARGETS['phy']}'s halo")

    # History SRAM
    srams = [c for c in design["components"] if c["master"] == TARGETS["sram_master"]]
    if len(srams) != 1:
        failures.append(f"{len(srams)} instances of {TARGETS['sram_master']}, planned one")
    for sram in srams:
        macro = macros[sram["master"]]
        sram_pins = read_block_pins(settings["sram_lef"], sram["master"])
        edges = {ORIENT_EDGES[sram["orient"]][edge_of(*rect[1:], macro["width"], macro["height"])]
                 for rects in sram_pins.values() for rect in rects}
        x, y = sram["location"]
        print(f"{sram['name']} {sram['orient']} pins {'/'.join(sorted(edges))} at ({x:.2f}, {y:.2f})")
        if edges != {"top"}:
            failures.append(f"{sram['name']} has its pins {'/'.join(sorted(edges))}, planned top")
        if y < keep_out[3] or x < spine[0] or x + macro["width"] > spine[1]:
            failures.append(f"{sram['name']} is not in the spine north of {TARGETS['phy']}'s halo")

    # Fences
    for name in TARGETS["fences"]:
        box = regions.get(name)
        if box is None:
            failures.append(f"fence {name} is missing")
            continue
        print(f"fence {name}: ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})")
        if box[0] < spine[0] - TOLERANCE or box[2] > spine[1] + TOLERANCE:
            failures.append(f"fence {name} leaves the spine")
    if "phy_io" in regions and abs(regions["phy_io"][1] - keep_out[3]) > 1.0:
        failures.append(f"fence phy_io starts {regions['phy_io'][1] - keep_out[3]:.2f} um above the PHY's halo")

    # Top ports
    phy_pins = read_block_pins(settings["phy_lef"], phy["master"])
    pin_count = 0
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        pin_count += 1
        if pin["box"] is None:
            failures.append(f"pin {pin['name']} is not placed")
            continue
        x1, y1, x2, y2 = pin["box"]
        if pin["layer"] not in LAYER_ORDER[:5]:
            failures.append(f"pin {pin['name']} is on {pin['layer']}")
        if pin["name"] in TARGETS["line_pins"]:
            if y1 > die[1] + TOLERANCE:
                failures.append(f"pin {pin['name']} is not on the south edge")
            lands = any(overlaps((x1, y1, x2, y2), transform(rect[1:], phy_box[0], phy_box[1], phy_macro["width"],
                                                             phy_macro["height"], "N"))
                        for rect in phy_pins.get(pin["name"], []))
            if not lands:
                failures.append(f"pin {pin['name']} does not lie on {TARGETS['phy']}'s own {pin['name']}")
        elif y2 < die[3] - TOLERANCE:
            failures.append(f"pin {pin['name']} is not on the north edge")
        elif x1 < spine[0] or x2 > spine[1]:
            failures.append(f"pin {pin['name']} at x {x1:.2f} um is outside the spine")
    print(f"{pin_count} signal pins checked: north edge within the spine, line pins on the PHY")
    if pin_count == 0:
        failures.append("the DEF has no signal pins")

    # Routing layers
    lowest, highest = (LAYER_ORDER.index(name) for name in TARGETS["signal_layer_range"])
    layers = re.split(r"[-\s]+", settings["signal_layers"].strip())
    if len(layers) != 2 or any(layer not in LAYER_ORDER for layer in layers):
        failures.append(f"settings signal_layers '{settings['signal_layers']}' is not a pair of layers")
    else:
        print(f"signal layers {layers[0]} to {layers[1]}")
        if LAYER_ORDER.index(layers[0]) < lowest or LAYER_ORDER.index(layers[1]) > highest:
            failures.append(f"settings signal_layers {layers[0]}-{layers[1]} leave "
                            f"{TARGETS['signal_layer_range'][0]}-{TARGETS['signal_layer_range'][1]}")
    for layer in sorted(signal_layers):
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > highest:
            failures.append(f"signal wiring on {layer}")
    top_supply = LAYER_ORDER.index(TARGETS["supply_layer_range"][1])
    tm1_outside = 0
    tm1_over_phy = 0
    for layer, x1, y1, x2, y2 in special:
        if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > top_supply:
            failures.append(f"supply wiring on {layer}")
        elif layer == "TopMetal1":
            if x1 < spine[0] - TOLERANCE or x2 > spine[1] + TOLERANCE:
                tm1_outside += 1
            if overlaps((x1, y1, x2, y2), keep_out):
                tm1_over_phy += 1
    print(f"{len(special)} supply wires, {tm1_outside} TopMetal1 wires outside the spine, "
          f"{tm1_over_phy} over the PHY or its halo")
    if len(special) == 0:
        failures.append("the DEF has no supply wiring")
    if tm1_outside:
        failures.append(f"{tm1_outside} TopMetal1 supply wires lie outside the spine")
    if tm1_over_phy:
        failures.append(f"{tm1_over_phy} TopMetal1 supply wires cross {TARGETS['phy']} or its halo")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Floorplan targets of the placed top level")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/rnc_top.settings.tcl")
    args = parser.parse_args()
    try:
        failures = check(args.def_file, args.settings)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"check_floorplan rnc_top: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
