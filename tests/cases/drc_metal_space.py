#!/usr/bin/env python3
"""Bad GDS for the kit DRC check: two Metal1 squares 0.1 um apart, where the deck wants 0.18 um (M1.b)."""

import sys

import klayout.db as db

METAL1 = (8, 0)


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("drc_metal_space")
    layer = layout.layer(*METAL1)
    cell.shapes(layer).insert(db.DBox(0.0, 0.0, 1.0, 1.0))
    cell.shapes(layer).insert(db.DBox(1.1, 0.0, 2.1, 1.0))
    layout.write(sys.argv[1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
