#!/usr/bin/env python3
"""Write a small GDS with one antenna fault, for check_antenna_gds.py to fail on.

    antenna_bad_gds.py OUT.gds

Cell antenna_bad holds two transistor gates of 0.5 um2 each (GatPoly across Activ, with no contact on
the Activ, so no diffusion joins them).
- Gate "bad" is joined through a contact on its field poly to a Metal1 plate of 10 x 20 um (200 um2)
  and a Metal2 plate of 10 x 10 um (100 um2) through one Via1: a cumulative ratio of 400 on Metal1
  and 600 on Metal2, over the limit of 200.
- Gate "good" is joined to a Metal1 plate of 5 x 5 um (25 um2): a ratio of 50.
Run it with a Python that has the klayout module ($PYTHON_EXE).
"""
import sys

import klayout.db as kdb

# Layer numbers of the IHP SG13G2 layer map (drawing data type 0)
ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(kdb.DBox(x0, y0, x1, y1))


def gate(cell, layout, x, plate_w, plate_h, metal2=None):
    # Activ 2 x 1 um; poly 0.5 um wide across it, running 3 um onto field to a 1 um pad with a contact
    box(cell, layout, ACTIV, x, 0.0, x + 2.0, 1.0)
    box(cell, layout, GATPOLY, x + 0.75, -0.3, x + 1.25, 4.0)
    box(cell, layout, GATPOLY, x + 0.5, 3.0, x + 1.5, 4.0)
    box(cell, layout, CONT, x + 0.92, 3.42, x + 1.08, 3.58)
    box(cell, layout, METAL1, x + 0.5, 3.0, x + 0.5 + plate_w, 3.0 + plate_h)
    if metal2:
        w, h = metal2
        box(cell, layout, VIA1, x + 0.91, 3.41, x + 1.09, 3.59)
        box(cell, layout, METAL2, x + 0.5, 3.0, x + 0.5 + w, 3.0 + h)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_bad_gds.py OUT.gds")
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_bad")
    gate(cell, layout, 0.0, 10.0, 20.0, metal2=(10.0, 10.0))
    gate(cell, layout, 40.0, 5.0, 5.0)
    layout.write(sys.argv[1])
    print(f"antenna_bad_gds: wrote {sys.argv[1]}")


if __name__ == "__main__":
    main()
