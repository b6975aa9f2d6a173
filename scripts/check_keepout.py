#!/usr/bin/env python3
"""Cells inside the keep-out halo of the audio-bus PHY."""

import argparse
import os
import sys

# The floorplan check's reader is imported without leaving a bytecode cache in the checkout.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, read_def, read_lef_macros  # noqa: E402

ROTATED = ("E", "W", "FE", "FW")

# Coordinates come from integer database units over floats, so a cell that abuts the halo is
# compared with a margin below one unit.
EPSILON = 0.0005


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def check(def_path, lef_paths, phy_master, halo):
    failures = []
    macros, _ = read_lef_macros(lef_paths)
    design = read_def(def_path)

    # Placed boxes
    boxes = {}
    for component in design["components"]:
        macro = macros.get(component["master"])
        if macro is None:
            raise CheckError(f"{component['name']}: master {component['master']} is in no LEF")
        if component["location"] is None:
            failures.append(f"{component['name']} is not placed, so its distance to the PHY is unknown")
            continue
        x, y = component["location"]
        width, height = macro["width"], macro["height"]
        if component["orient"] in ROTATED:
            width, height = height, width
        boxes[component["name"]] = (x, y, x + width, y + height)

    # PHY and its halo
    phys = [component for component in design["components"] if component["master"] == phy_master]
    if len(phys) != 1:
        raise CheckError(f"{len(phys)} instances of {phy_master} in {def_path}, expected one")
    phy = phys[0]["name"]
    if phy not in boxes:
        raise CheckError(f"{phy} is not placed")
    body = boxes[phy]
    keep_out = (body[0] - halo, body[1], body[2] + halo, body[3] + halo)
    print(f"{phy} ({phy_master}) at ({body[0]:.2f}, {body[1]:.2f}) to ({body[2]:.2f}, {body[3]:.2f})")
    print(f"halo {halo:g} um west, east and north: ({keep_out[0]:.2f}, {keep_out[1]:.2f}) "
          f"to ({keep_out[2]:.2f}, {keep_out[3]:.2f})")

    # Cells inside
    inside = 0
    for component in design["components"]:
        name = component["name"]
        if name == phy or name not in boxes:
            continue
        box = boxes[name]
        if not overlaps(box, keep_out):
            continue
        inside += 1
        where = f"on {phy}" if overlaps(box, body) else f"in {phy}'s halo"
        failures.append(f"{name} ({component['master']}) at ({box[0]:.2f}, {box[1]:.2f}) lies {where}")
    print(f"{len(boxes) - 1} components checked, {inside} inside")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Cells inside the PHY's keep-out halo")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology, cell and macro LEFs, for every master in the DEF")
    parser.add_argument("--phy-master", default="abus_phy")
    parser.add_argument("--halo-um", type=float, default=25.0)
    args = parser.parse_args()
    try:
        failures = check(args.def_file, args.lef, args.phy_master, args.halo_um)
    except CheckError as error:
        failures = [str(error)]
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"check_keepout: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
