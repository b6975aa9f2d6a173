#!/usr/bin/env python3
"""Bad GDS for the strict antenna check: one gate whose poly reaches a large Metal2 plate and no diode."""

import sys

import klayout.db as db

# Layer and datatype of the kit's drawing layers
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def box(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_plate")

    # Gate of 0.13 x 1.0 um, poly led out to the field for its contact
    box(cell, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, GATPOLY, 0.935, -0.2, 1.065, 1.6)
    box(cell, layout, GATPOLY, 0.86, 1.2, 1.14, 1.6)
    box(cell, layout, CONT, 0.92, 1.32, 1.08, 1.48)

    # Metal1 to the via, then a plate of 100 x 100 um on Metal2
    box(cell, layout, METAL1, 0.85, 1.25, 1.15, 2.3)
    box(cell, layout, VIA1, 0.905, 1.995, 1.095, 2.185)
    box(cell, layout, METAL2, 0.0, 1.9, 100.0, 101.9)

    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
