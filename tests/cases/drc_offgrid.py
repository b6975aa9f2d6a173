#!/usr/bin/env python3
"""Bad GDS for the kit DRC check: a Metal1 pin shape off the 5 nm grid in a cell of the project's own.

The check notes offgrid markers in the kit's SRAM cells without counting them; this one must count.
"""

import sys

import klayout.db as db

METAL1 = (8, 0)
METAL1_PIN = (8, 2)


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("drc_offgrid")
    cell.shapes(layout.layer(*METAL1)).insert(db.DBox(0.0, 0.0, 1.0, 1.0))
    cell.shapes(layout.layer(*METAL1_PIN)).insert(db.DBox(0.2, 0.2, 0.503, 0.8))
    layout.write(sys.argv[1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
