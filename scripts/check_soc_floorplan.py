#!/usr/bin/env python3
"""The SoC floorplan DEF against the routed top's outline, pins and macros, read back in two tools."""

import argparse
import collections
import os
import re
import subprocess
import sys

# Orientations as the DEF language reference gives them (section Points and orientations), each
# as the image of the point (x, y)
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

ANTENNA_OPTIONS = ("ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINGATEAREA",
                   "ANTENNAPINDIFFAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINMAXAREACAR",
                   "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR", "ANTENNAMODEL")

OPENROAD_READ_BACK = r"""
foreach lef $::env(FLOORPLAN_LEFS) {
  read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
puts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts "pins [llength [$block getBTerms]]"
puts "components [llength [$block getInsts]]"
puts "blockages [llength [$block getObstructions]]"
"""

# KLayout finds LEF files relative to the DEF's folder and only warns about a missing one, so the
# paths are made absolute before they are handed over.
KLAYOUT_READ_BACK = r"""
import sys
import klayout.db
options = klayout.db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = sys.argv[2:]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_pins = True
config.produce_labels = True
config.produce_blockages = True
layout = klayout.db.Layout()
layout.read(sys.argv[1], options)
top = layout.top_cell()
print("top", top.name, layout.dbu)
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    for shape in top.shapes(index).each():
        if shape.is_text():
            print("text", name, shape.text_string)
        elif shape.is_box() or shape.is_polygon():
            box = shape.bbox()
            print("shape", name, box.left, box.bottom, box.right, box.top, int(shape.is_box()))
"""


class CheckError(Exception):
    pass


def statement(text, pattern, what, path):
    match = re.search(pattern, text, re.M)
    if not match:
        raise CheckError(f"{path} has no {what} statement")
    return match.group(1)


def section_items(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no {name} section")
    body = match.group(2)
    if '"' in body:
        raise CheckError(f"the {name} section of {path} holds a quoted string, which this check does not parse")
    items = []
    item = []
    for token in body.split():
        if token == ";":
            items.append(item)
            item = []
        else:
            item.append(token)
    if item or len(items) != int(match.group(1)):
        raise CheckError(f"the {name} section of {path} holds {len(items)} items, not {match.group(1)}")
    return items


def point(tokens, at, path, owner):
    if tokens[at:at + 1] != ["("] or tokens[at + 3:at + 4] != [")"]:
        raise CheckError(f"{path}: {owner} has a point that is not parsed: {' '.join(tokens[at:at + 4])}")
    return int(tokens[at + 1]), int(tokens[at + 2])


def read_pin(tokens, path):
    """A pin's net, flags and ports; each port holds its rectangles and its placement."""
    name = tokens[1]
    pin = {"net": None, "special": False, "direction": None, "use": None, "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise CheckError(f"{path}: pin {name} has a token that is not parsed: {tokens[index]}")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NET":
            pin["net"] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = {"rects": [], "placement": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"rects": [], "placement": None}
                pin["ports"].append(port)
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low = point(tokens, index, path, f"pin {name}")
            high = point(tokens, index + 4, path, f"pin {name}")
            port["rects"].append((layer, low, high))
            index += 8
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                raise CheckError(f"{path}: pin {name} is placed before it has a shape")
            port["placement"] = (keyword, point(tokens, index, path, f"pin {name}"), tokens[index + 4])
            index += 5
        elif keyword in ANTENNA_OPTIONS:
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise CheckError(f"{path}: pin {name} has option {keyword}, which this check does not parse")
    if pin["net"] is None or not pin["ports"]:
        raise CheckError(f"{path}: pin {name} has no net or no shape")
    for port in pin["ports"]:
        if port["placement"] is None:
            raise CheckError(f"{path}: pin {name} has a port without a location")
        if port["placement"][2] not in TRANSFORMS:
            raise CheckError(f"{path}: pin {name} has orientation {port['placement'][2]}")
    return name, pin


def placed_rects(pin):
    """The pin's rectangles on the die, each as (layer, x1, y1, x2, y2) in database units."""
    rects = []
    for port in pin["ports"]:
        _, (x, y), orient = port["placement"]
        for layer, low, high in port["rects"]:
            corners = [TRANSFORMS[orient](*low), TRANSFORMS[orient](*high)]
            xs = sorted(corner[0] + x for corner in corners)
            ys = sorted(corner[1] + y for corner in corners)
            rects.append((layer, xs[0], ys[0], xs[1], ys[1]))
    return sorted(rects)


def read_design(path, masters=None):
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} not found")
    text = open(path, encoding="utf-8", errors="replace").read()
    design = {
        "name": statement(text, r"^DESIGN (\S+) ;", "DESIGN", path),
        "units": int(statement(text, r"^UNITS DISTANCE MICRONS (\d+) ;", "UNITS", path)),
        "die": tuple(int(value) for value in re.findall(
            r"-?\d+", statement(text, r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", "DIEAREA", path))),
        "pins": dict(read_pin(tokens, path) for tokens in section_items(text, "PINS", path)),
        "components": {},
        "blockage_rects": 0,
    }

    # Components, of the named masters only in a routed DEF
    for tokens in section_items(text, "COMPONENTS", path):
        if masters is not None and tokens[2] not in masters:
            continue
        placement = None
        for index, token in enumerate(tokens):
            if token in ("FIXED", "PLACED", "COVER") and tokens[index - 1] == "+":
                placement = (token, point(tokens, index + 1, path, f"component {tokens[1]}"), tokens[index + 5])
        design["components"][tokens[1]] = {"master": tokens[2], "placement": placement}

    if re.search(r"^BLOCKAGES \d+ ;", text, re.M):
        design["blockage_rects"] = sum(tokens.count("RECT") for tokens in section_items(text, "BLOCKAGES", path))
    return design


def microns(rect, units):
    layer, *values = rect
    x1, y1, x2, y2 = (value / units for value in values)
    return f"{layer} ({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f})"


def compare(floorplan, top):
    failures = []

    # Outline
    for key in ("name", "units", "die"):
        if floorplan[key] != top[key]:
            failures.append(f"{key} is {floorplan[key]} in the floorplan and {top[key]} in the top's DEF")
    units = top["units"]

    # Pins
    for name in sorted(set(top["pins"]) - set(floorplan["pins"])):
        failures.append(f"pin {name} of the top's DEF is missing from the floorplan")
    for name in sorted(set(floorplan["pins"]) - set(top["pins"])):
        failures.append(f"pin {name} of the floorplan is not in the top's DEF")
    for name in sorted(set(floorplan["pins"]) & set(top["pins"])):
        ours, theirs = floorplan["pins"][name], top["pins"][name]
        for key in ("net", "special", "direction", "use"):
            if ours[key] != theirs[key]:
                failures.append(f"pin {name}: {key} is {ours[key]} in the floorplan and {theirs[key]} in the top's DEF")
        loose = [port["placement"][0] for port in ours["ports"] if port["placement"][0] != "FIXED"]
        if loose:
            failures.append(f"pin {name} is {loose[0]} in the floorplan, not FIXED")
        ours_rects, theirs_rects = placed_rects(ours), placed_rects(theirs)
        if ours_rects != theirs_rects:
            moved = sorted((collections.Counter(ours_rects) - collections.Counter(theirs_rects)).elements())
            missing = sorted((collections.Counter(theirs_rects) - collections.Counter(ours_rects)).elements())
            failures.append(f"pin {name} lies at {'; '.join(microns(rect, units) for rect in moved) or 'nothing'}"
                            f" in the floorplan and at {'; '.join(microns(rect, units) for rect in missing) or 'nothing'}"
                            f" in the top's DEF")

    # Macros
    for name, component in sorted(floorplan["components"].items()):
        other = top["components"].get(name)
        if other is None:
            failures.append(f"component {name} of the floorplan is not in the top's DEF")
            continue
        ours = (component["master"], component["placement"][1:] if component["placement"] else None)
        theirs = (other["master"], other["placement"][1:] if other["placement"] else None)
        if ours != theirs:
            failures.append(f"component {name} is {ours} in the floorplan and {theirs} in the top's DEF")
        if component["placement"] is None or component["placement"][0] != "FIXED":
            failures.append(f"component {name} is not FIXED in the floorplan")
    return failures


def run(command, environment=None, stdin=None):
    try:
        result = subprocess.run(command, input=stdin, env=environment, capture_output=True, text=True,
                                timeout=600, check=False)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"{command[0]} did not run: {error}")
    return result


def read_back_openroad(openroad, def_path, lef_paths, floorplan):
    environment = dict(os.environ, FLOORPLAN_LEFS=" ".join(lef_paths), FLOORPLAN_DEF=def_path)
    result = run([openroad, "-no_init", "-exit", "/dev/stdin"], environment, OPENROAD_READ_BACK)
    log = (result.stdout + result.stderr).splitlines()
    failures = [f"OpenROAD: {line}" for line in log if line.startswith(("[ERROR", "[WARNING", "Error"))]
    if result.returncode != 0:
        failures.append(f"OpenROAD exited with {result.returncode}")
    expected = {
        "die": " ".join(map(str, floorplan["die"])),
        "pins": str(len(floorplan["pins"])),
        "components": str(len(floorplan["components"])),
        "blockages": str(floorplan["blockage_rects"]),
    }
    read = {}
    for key, value in expected.items():
        found = [line.split(" ", 1)[1] for line in log if line.startswith(key + " ")]
        read[key] = " ".join(found) or "nothing"
        if found != [value]:
            failures.append(f"OpenROAD read {key} {read[key]}, the DEF holds {value}")
    print(f"OpenROAD: die {read['die']}, {read['pins']} pins, {read['components']} components, "
          f"{read['blockages']} blockages")
    return failures


def read_back_klayout(python, def_path, lef_paths, floorplan):
    result = run([python, "-c", KLAYOUT_READ_BACK, os.path.abspath(def_path)] + [os.path.abspath(lef) for lef in lef_paths])
    failures = [f"KLayout: {line}" for line in result.stderr.splitlines() if line.strip()]
    if result.returncode != 0:
        failures.append(f"KLayout exited with {result.returncode}")
        return failures
    lines = [line.split() for line in result.stdout.splitlines()]
    tops = [line for line in lines if line[0] == "top"]
    if len(tops) != 1:
        return failures + ["KLayout printed no top cell"]
    _, name, dbu = tops[0]
    if name != floorplan["name"]:
        failures.append(f"KLayout read top cell {name}, the DEF's design is {floorplan['name']}")
    scale = float(dbu) * floorplan["units"]

    def units(values):
        return tuple(round(int(value) * scale) for value in values)

    outlines = [units(line[2:6]) for line in lines if line[0] == "shape" and line[1] == "OUTLINE"]
    if outlines != [floorplan["die"]]:
        failures.append(f"KLayout read the outline as {outlines}, the DEF's die is {floorplan['die']}")
    pins = sorted((line[1][:-len(".PIN")],) + units(line[2:6])
                  for line in lines if line[0] == "shape" and line[1].endswith(".PIN"))
    expected = sorted(rect for pin in floorplan["pins"].values() for rect in placed_rects(pin))
    if pins != expected:
        extra = sorted((collections.Counter(pins) - collections.Counter(expected)).elements())
        missing = sorted((collections.Counter(expected) - collections.Counter(pins)).elements())
        failures.append(f"KLayout read {len(pins)} pin shapes where the DEF gives {len(expected)}; "
                        f"first read only: {[microns(rect, floorplan['units']) for rect in extra[:3]]}, "
                        f"first given only: {[microns(rect, floorplan['units']) for rect in missing[:3]]}")
    labels = sorted(line[2] for line in lines if line[0] == "text" and line[1].endswith(".LABEL"))
    if labels != sorted(floorplan["pins"]):
        failures.append(f"KLayout read {len(labels)} pin labels for {len(floorplan['pins'])} pins")
    blockages = sum(1 for line in lines if line[0] == "shape" and line[1].endswith(".BLK"))
    if blockages != floorplan["blockage_rects"]:
        failures.append(f"KLayout read {blockages} blockage shapes, the DEF holds {floorplan['blockage_rects']}")
    print(f"KLayout: top {name}, {len(outlines)} outline, {len(pins)} pin shapes, {len(labels)} labels, "
          f"{blockages} blockage shapes")
    return failures


def main():
    parser = argparse.ArgumentParser(description="SoC floorplan DEF against the routed top's DEF")
    parser.add_argument("floorplan")
    parser.add_argument("--top-def", required=True, help="DEF of the routed top")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then the LEFs of the floorplan's components")
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--klayout-python", required=True, help="a Python that has the klayout module")
    args = parser.parse_args()

    failures = []
    try:
        floorplan = read_design(args.floorplan)
        top = read_design(args.top_def, masters={component["master"] for component in floorplan["components"].values()})
        print(f"floorplan {args.floorplan}: design {floorplan['name']}, die {floorplan['die']}, "
              f"{len(floorplan['pins'])} pins, {len(floorplan['components'])} components, "
              f"{floorplan['blockage_rects']} blockage rectangles")
        print(f"top {args.top_def}: design {top['name']}, die {top['die']}, {len(top['pins'])} pins")
        failures += compare(floorplan, top)
        failures += read_back_openroad(args.openroad, args.floorplan, args.lef, floorplan)
        failures += read_back_klayout(args.klayout_python, args.floorplan, args.lef, floorplan)
    except CheckError as error:
        failures.append(str(error))
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"check_soc_floorplan: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
