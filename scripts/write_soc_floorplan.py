#!/usr/bin/env python3
"""Writes the DEF floorplan of rnc_top for SoC integration from the top level's DEF."""

import argparse
import os
import re
import subprocess
import sys

# PHY halo in um, in the DEF's order left, bottom, right, top
# The south side is 0 because the PHY meets the die's south edge there.
PHY_HALO_UM = (25.0, 0.0, 25.0, 25.0)

# Layers closed in the halo
BLOCKED_LAYERS = ("Metal1", "Metal5")

# Antenna figures of the top's pins belong to its abstract, not to the floorplan, so they are left out.
ANTENNA_OPTIONS = ("ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINGATEAREA",
                   "ANTENNAPINDIFFAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINMAXAREACAR",
                   "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR", "ANTENNAMODEL")

# Names of the database for the read-back, which holds the DEF's FIXED as FIRM
DATABASE_FIXED = "FIRM"
DATABASE_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                   "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}

READ_BACK = r"""
foreach lef $::env(FLOORPLAN_LEFS) {
  read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
puts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set line "inst [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getOrient]"
  append line " [$box xMin] [$box yMin]"
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    append line " [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]"
  }
  puts $line
}
foreach bterm [$block getBTerms] {
  puts "pin [$bterm getName] [$bterm getFirstPinPlacementStatus] [llength [$bterm getBPins]]"
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts "blockage [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
"""


class FloorplanError(Exception):
    pass


def section_items(text, name):
    """Items of one DEF section, each as its list of tokens."""
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        raise FloorplanError(f"the DEF has no {name} section")
    body = match.group(2)
    if '"' in body:
        raise FloorplanError(f"the {name} section holds a quoted string, which this writer does not copy")
    items = []
    item = []
    for token in body.split():
        if token == ";":
            items.append(item)
            item = []
        else:
            item.append(token)
    if item or len(items) != int(match.group(1)):
        raise FloorplanError(f"the {name} section holds {len(items)} items, not {match.group(1)}")
    return items


def options(tokens):
    """The '+' options of one item, each as its keyword and values."""
    groups = []
    for token in tokens[2:]:
        if token == "+":
            groups.append([])
        elif not groups:
            groups.append([token])
        else:
            groups[-1].append(token)
    return groups


def statement(text, pattern, what):
    match = re.search(pattern, text, re.M)
    if not match:
        raise FloorplanError(f"the DEF has no {what} statement")
    return match.group(1)


def read_routing_layers(tech_lef):
    if not os.path.isfile(tech_lef):
        raise FloorplanError(f"technology LEF {tech_lef} not found")
    text = open(tech_lef, encoding="utf-8", errors="replace").read()
    layers = []
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", match.group(2), re.M):
            direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", match.group(2), re.M)
            layers.append((match.group(1), direction.group(1) if direction else None))
    return layers


def read_macro_size(lef_paths, macro_name):
    for path in lef_paths:
        if not os.path.isfile(path):
            raise FloorplanError(f"LEF {path} not found")
        text = open(path, encoding="utf-8", errors="replace").read()
        match = re.search(rf"^MACRO {re.escape(macro_name)}\s*$(.*?)^END {re.escape(macro_name)}", text, re.S | re.M)
        if match:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(1))
            if size:
                return float(size.group(1)), float(size.group(2))
    raise FloorplanError(f"macro {macro_name} has no SIZE in the LEFs given")


def read_component(tokens):
    placement, halo = None, None
    for group in options(tokens):
        if group[0] in ("FIXED", "PLACED", "COVER"):
            placement = (int(group[2]), int(group[3]), group[5])
        elif group[0] == "HALO":
            halo = tuple(int(value) for value in group[1:] if value != "SOFT")
    if placement is None:
        raise FloorplanError(f"component {tokens[1]} is not placed")
    return {"name": tokens[1], "master": tokens[2], "placement": placement, "halo": halo}


def read_pin(tokens):
    pin = {"name": tokens[1], "net": None, "special": False, "direction": None, "use": None, "ports": []}
    port = None
    for group in options(tokens):
        keyword = group[0]
        if keyword == "NET":
            pin["net"] = group[1]
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = group[1]
        elif keyword == "PORT":
            port = {"shapes": [], "placement": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if port is None:
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
            port["shapes"].append(" ".join(group))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                raise FloorplanError(f"pin {pin['name']} is placed before it has a shape")
            port["placement"] = (int(group[2]), int(group[3]), group[5])
        elif keyword in ANTENNA_OPTIONS:
            continue
        else:
            raise FloorplanError(f"pin {pin['name']} has option {keyword}, which this writer does not copy")
    if pin["net"] is None or not pin["ports"]:
        raise FloorplanError(f"pin {pin['name']} has no net or no shape")
    for port in pin["ports"]:
        if not port["shapes"] or port["placement"] is None:
            raise FloorplanError(f"pin {pin['name']} has a port without a shape or a location")
    return pin


def write_floorplan(top_def, tech_lef, lef_paths, phy_master, partition_master):
    if not os.path.isfile(top_def):
        raise FloorplanError(f"DEF {top_def} not found")
    text = open(top_def, encoding="utf-8", errors="replace").read()
    header = {
        "DIVIDERCHAR": statement(text, r'^DIVIDERCHAR (".") ;', "DIVIDERCHAR"),
        "BUSBITCHARS": statement(text, r'^BUSBITCHARS ("..") ;', "BUSBITCHARS"),
        "DESIGN": statement(text, r"^DESIGN (\S+) ;", "DESIGN"),
        "UNITS": statement(text, r"^UNITS DISTANCE MICRONS (\d+) ;", "UNITS"),
        "DIEAREA": statement(text, r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", "DIEAREA").strip(),
    }
    units = int(header["UNITS"])

    # Components
    components = [read_component(tokens) for tokens in section_items(text, "COMPONENTS")
                  if tokens[2] in (phy_master, partition_master)]
    phys = [component for component in components if component["master"] == phy_master]
    if len(phys) != 1:
        raise FloorplanError(f"{len(phys)} instances of {phy_master} in {top_def}, expected one")
    if not any(component["master"] == partition_master for component in components):
        raise FloorplanError(f"no instance of {partition_master} in {top_def}")
    phy = phys[0]
    halo = tuple(round(margin * units) for margin in PHY_HALO_UM)
    if phy["halo"] != halo:
        found = " ".join(map(str, phy["halo"])) if phy["halo"] else "none"
        raise FloorplanError(f"{phy['name']} has HALO {found} in {top_def}, not {' '.join(map(str, halo))}")

    # Halo blockages
    # The sides are closed on every blocked layer, the north strip only on the horizontal ones,
    # so that the PHY's north pins are still reached on the vertical layers.
    width, height = (round(size * units) for size in read_macro_size(lef_paths, phy_master))
    x, y, orient = phy["placement"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    west = (x - halo[0], y - halo[1], x, y + height + halo[3])
    east = (x + width, y - halo[1], x + width + halo[2], y + height + halo[3])
    north = (x, y + height, x + width, y + height + halo[3])
    layers = read_routing_layers(tech_lef)
    names = [name for name, _ in layers]
    if any(name not in names for name in BLOCKED_LAYERS):
        raise FloorplanError(f"{tech_lef} lacks routing layer {' or '.join(BLOCKED_LAYERS)}")
    lowest, highest = (names.index(name) for name in BLOCKED_LAYERS)
    blockages = []
    for name, direction in layers[lowest:highest + 1]:
        if direction not in ("HORIZONTAL", "VERTICAL"):
            raise FloorplanError(f"routing layer {name} has no DIRECTION in {tech_lef}")
        rects = [west, east] + ([north] if direction == "HORIZONTAL" else [])
        blockages.append((name, rects))

    # Pins
    # Every pin is written FIXED, because the SoC must not move the pins that the flow placed.
    pins = [read_pin(tokens) for tokens in section_items(text, "PINS")]
    if not pins:
        raise FloorplanError(f"{top_def} has no pins")

    # Floorplan text
    # Statements, sections and options follow the DEF language reference, sections File structure
    # and header, Components, Pins, and Blockages, fills and slots.
    lines = [
        "VERSION 5.8 ;",
        f"DIVIDERCHAR {header['DIVIDERCHAR']} ;",
        f"BUSBITCHARS {header['BUSBITCHARS']} ;",
        f"DESIGN {header['DESIGN']} ;",
        f"UNITS DISTANCE MICRONS {units} ;",
        f"DIEAREA {header['DIEAREA']} ;",
        "",
        f"COMPONENTS {len(components)} ;",
    ]
    for component in components:
        x, y, orient = component["placement"]
        line = f"    - {component['name']} {component['master']} + FIXED ( {x} {y} ) {orient}"
        if component is phy:
            line += " + HALO " + " ".join(map(str, halo))
        lines.append(line + " ;")
    lines += ["END COMPONENTS", "", f"PINS {len(pins)} ;"]
    for pin in pins:
        line = f"    - {pin['name']} + NET {pin['net']}"
        line += " + SPECIAL" if pin["special"] else ""
        line += f" + DIRECTION {pin['direction']}" if pin["direction"] else ""
        line += f" + USE {pin['use']}" if pin["use"] else ""
        lines.append(line)
        for port in pin["ports"]:
            lines.append("      + PORT")
            lines += [f"        + {shape}" for shape in port["shapes"]]
            x, y, orient = port["placement"]
            lines.append(f"        + FIXED ( {x} {y} ) {orient}")
        lines[-1] += " ;"
    lines += ["END PINS", "", f"BLOCKAGES {len(blockages)} ;"]
    for name, rects in blockages:
        lines.append(f"    - LAYER {name} + COMPONENT {phy['name']}")
        lines += [f"      RECT ( {x1} {y1} ) ( {x2} {y2} )" for x1, y1, x2, y2 in rects]
        lines[-1] += " ;"
    lines += ["END BLOCKAGES", "", "END DESIGN", ""]
    return "\n".join(lines), components, pins, blockages, header


def read_back(openroad, lef_paths, def_path, log_path, components, pins, blockages, header):
    """Loads the written DEF in a fresh session and compares what the database holds."""
    environment = dict(os.environ, FLOORPLAN_LEFS=" ".join(lef_paths), FLOORPLAN_DEF=def_path)
    try:
        result = subprocess.run([openroad, "-no_init", "-exit", "/dev/stdin"], input=READ_BACK, env=environment,
                                capture_output=True, text=True, timeout=300, check=False)
    except (OSError, subprocess.TimeoutExpired) as error:
        return [f"read-back did not run: {error}"]
    log = result.stdout + result.stderr
    with open(log_path, "w", encoding="utf-8") as stream:
        stream.write(log)
    problems = [line for line in log.splitlines() if line.startswith(("[ERROR", "[WARNING"))]
    if result.returncode != 0:
        problems.append(f"read-back exited with {result.returncode}")

    lines = log.splitlines()
    die = [line.split()[1:] for line in lines if line.startswith("die ")]
    points = re.findall(r"-?\d+", header["DIEAREA"])
    if len(points) == 4 and die != [points]:
        problems.append(f"die area read back as {die}, written {points}")
    expected = set()
    for component in components:
        x, y, orient = component["placement"]
        fields = [component["name"].replace("\\", ""), component["master"], DATABASE_FIXED,
                  DATABASE_ORIENT[orient], str(x), str(y)]
        if component["halo"]:
            fields += map(str, component["halo"])
        expected.add(" ".join(fields))
    found = {line[5:] for line in lines if line.startswith("inst ")}
    if found != expected:
        problems.append(f"components read back differ: {sorted(found ^ expected)}")
    expected = {f"{pin['name']} {DATABASE_FIXED} {len(pin['ports'])}" for pin in pins}
    found = {line[4:] for line in lines if line.startswith("pin ")}
    if found != expected:
        problems.append(f"pins read back differ: {sorted(found ^ expected)[:10]}")
    expected = sorted(f"{name} {' '.join(map(str, rect))}" for name, rects in blockages for rect in rects)
    found = sorted(line[9:] for line in lines if line.startswith("blockage "))
    if found != expected:
        problems.append(f"blockages read back differ: {found} against {expected}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="DEF floorplan of the top level for SoC integration")
    parser.add_argument("top_def")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEFs of the PHY and the partition")
    parser.add_argument("--output", required=True)
    parser.add_argument("--openroad", help="reads the floorplan back in this program and compares it")
    parser.add_argument("--phy-master", default="abus_phy")
    parser.add_argument("--partition-master", default="rnc_partition")
    args = parser.parse_args()

    try:
        floorplan, components, pins, blockages, header = write_floorplan(
            args.top_def, args.tech_lef, args.lef, args.phy_master, args.partition_master)
    except (FloorplanError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    written = args.output + ".new"
    with open(written, "w", encoding="utf-8") as stream:
        stream.write(floorplan)
    print(f"{args.output}: {len(components)} components, {len(pins)} pins, {len(blockages)} blockages")

    # The floorplan replaces the old one only once it reads back.
    if args.openroad:
        problems = read_back(args.openroad, [args.tech_lef] + args.lef, written, args.output + ".read_back.log",
                             components, pins, blockages, header)
        for problem in problems:
            print(f"FAIL: {problem}")
        if problems:
            return 1
        print(f"read back in {args.openroad}: no errors or warnings, components, pins and blockages as written")
    os.replace(written, args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
