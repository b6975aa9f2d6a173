#!/usr/bin/env python3
"""Which macro cells of a GDS carry layout and which are empty, in one line."""

import argparse
import os
import sys

import klayout.db


def describe(layout, top, name):
    cell = layout.cell(name)
    if cell is None:
        return None
    instances = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    shapes = 0
    for index in [cell.cell_index()] + list(cell.called_cells()):
        shapes += sum(layout.cell(index).shapes(layer).size() for layer in layout.layer_indexes())
    content = f"layout of {shapes} shapes" if shapes else "no layout (empty cell)"
    return f"{instances} x {name}, {content}"


def main():
    parser = argparse.ArgumentParser(description="Layout content of the named cells in a GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", action="append", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        print(f"FAIL: GDS {args.gds} not found", file=sys.stderr)
        return 1
    layout = klayout.db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL: {args.gds} has no cell {args.top}", file=sys.stderr)
        return 1
    parts = []
    for name in args.cell:
        part = describe(layout, top, name)
        if part is None:
            print(f"FAIL: {args.gds} has no cell {name}", file=sys.stderr)
            return 1
        parts.append(part)
    print("; ".join(parts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
