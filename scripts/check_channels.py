#!/usr/bin/env python3
"""Width of the plain channels between the partitions of the top level."""

import argparse
import os
import sys

# The floorplan check's reader is imported without leaving a bytecode cache in the checkout.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, read_def, read_lef_macros  # noqa: E402

ROTATED = ("E", "W", "FE", "FW")

# Coordinates come from integer database units over floats, so edges that meet are compared with a
# margin below one unit.
EPSILON = 0.0005


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def placed_box(component, macros):
    macro = macros.get(component["master"])
    if macro is None:
        raise CheckError(f"{component['name']}: master {component['master']} is in no LEF")
    if component["location"] is None:
        raise CheckError(f"{component['name']} is not placed")
    x, y = component["location"]
    width, height = macro["width"], macro["height"]
    if component["orient"] in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


def gap_between(first, second, boxes):
    """The gap between two facing partitions: its box, width and the edges that bound it."""
    a, b = boxes[first], boxes[second]
    if min(a[2], b[2]) - max(a[0], b[0]) > EPSILON:
        lower, upper = (first, second) if a[1] < b[1] else (second, first)
        low, high = boxes[lower], boxes[upper]
        box = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
        return box, high[1] - low[3], f"south edge of {upper} to the north edge of {lower}"
    if min(a[3], b[3]) - max(a[1], b[1]) > EPSILON:
        left, right = (first, second) if a[0] < b[0] else (second, first)
        west, east = boxes[left], boxes[right]
        box = (west[2], max(a[1], b[1]), east[0], min(a[3], b[3]))
        return box, east[0] - west[2], f"east edge of {left} to the west edge of {right}"
    return None


def check(def_path, lef_paths, partition_master, limit):
    failures = []
    macros, sites = read_lef_macros(lef_paths)
    design = read_def(def_path)

    # Partitions and other macros
    boxes = {}
    others = {}
    for component in design["components"]:
        if component["master"] not in macros:
            raise CheckError(f"{component['name']}: master {component['master']} is in no LEF")
        if component["master"] == partition_master:
            boxes[component["name"]] = placed_box(component, macros)
        elif macros[component["master"]]["class"] == "BLOCK":
            others[component["name"]] = placed_box(component, macros)
    if len(boxes) < 2:
        raise CheckError(f"{len(boxes)} instances of {partition_master} in {def_path}, need two or more")
    print(f"{len(boxes)} partitions ({partition_master}), {len(others)} other macros")

    # Rows of the top's own cells
    rows = []
    for site, x, y, count_x, count_y, step in design["rows"]:
        if site not in sites:
            raise CheckError(f"row site {site} is in no LEF")
        rows.append((x, y, x + max(count_x * step, sites[site][0]), y + count_y * sites[site][1]))

    # Gaps between facing partitions
    # A gap that holds a macro or rows of the top's cells is the spine, which carries the top's own
    # logic, so it is listed but not held to the channel limit.
    names = sorted(boxes)
    channels = 0
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlaps(boxes[first], boxes[second]):
                failures.append(f"{first} and {second} overlap")
                continue
            gap = gap_between(first, second, boxes)
            if gap is None:
                continue
            box, width, edges = gap
            label = f"{first}/{second}: {width:.2f} um from the {edges}"
            inside = [name for name, other in sorted(others.items()) if overlaps(other, box)]
            if inside:
                print(f"{label}, not a plain channel: {', '.join(inside)} in it")
                continue
            if any(overlaps(row, box) for row in rows):
                print(f"{label}, not a plain channel: placement rows in it")
                continue
            channels += 1
            print(f"channel {label}")
            if width > limit + EPSILON:
                failures.append(f"channel {first}/{second} is {width:.2f} um wide, over {limit:g} um")
    print(f"{channels} plain channels, limit {limit:g} um")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Width of the plain channels between partitions")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology, cell and macro LEFs, for every master in the DEF")
    parser.add_argument("--partition-master", default="rnc_partition")
    parser.add_argument("--limit-um", type=float, default=40.0)
    args = parser.parse_args()
    try:
        failures = check(args.def_file, args.lef, args.partition_master, args.limit_um)
    except CheckError as error:
        failures = [str(error)]
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"check_channels: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
