#!/usr/bin/env python3
"""Writes the strict antenna deck's self-test layout.

Three gates of 1 um2 each, every one with its poly run out onto field oxide,
a contact there and a Metal1 plate of 500 um2 on it (ratio 500):

* x = 0 um: no diode, so the deck must report it;
* x = 100 um: a diode of 0.09 um2 on the plate, at most 0.16 um2, so the
  strict deck must still report it;
* x = 200 um: a diode of 1 um2 on the plate, so the strict deck must pass it.

The check reads the report's polygons by their gate's x position.
"""

import argparse

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds", help="layout to write")
    parser.add_argument("--top", default="antenna_selftest")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.top)

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layer)).insert(db.Box(*(int(round(v * 1000)) for v in (x0, y0, x1, y1))))

    for x, diode in ((0.0, None), (100.0, 0.3), (200.0, 1.0)):
        box(ACTIV, x, 0.0, x + 1.0, 2.0)               # the transistor's diffusion
        box(GATPOLY, x + 0.25, -0.5, x + 0.75, 4.0)    # gate 0.5 x 2.0 um over it
        box(CONT, x + 0.42, 3.3, x + 0.58, 3.46)       # contact on field poly
        box(METAL1, x, 3.0, x + 50.0, 13.0)            # the plate, 500 um2
        if diode:
            box(ACTIV, x + 20.0, 5.0, x + 20.0 + diode, 5.0 + diode)  # N+ diffusion under the plate
            box(CONT, x + 20.0 + diode / 2 - 0.08, 5.0 + diode / 2 - 0.08,
                x + 20.0 + diode / 2 + 0.08, 5.0 + diode / 2 + 0.08)
    layout.write(args.gds)


if __name__ == "__main__":
    main()
