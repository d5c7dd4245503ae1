#!/usr/bin/env python3
"""Writes a GDS of TopMetal2 lines, of which exactly one pair breaks the wide-line spacing: a 6 um line with a
4 um line 4 um away for 100 um. The others sit at the limits and pass."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spacing_case")
metal = layout.layer(134, 0)


def line(x0, y0, x1, y1):
    top.shapes(metal).insert(db.DBox(x0, y0, x1, y1))


# wide line with a neighbour 4 um away over 100 um: the one fault
line(0, 0, 100, 6)
line(0, 10, 100, 14)

# wide line with a neighbour 4 um away over only 40 um
line(0, 100, 100, 106)
line(30, 110, 70, 114)

# narrow lines 3 um apart over 100 um
line(0, 200, 100, 204)
line(0, 207, 100, 211)

# wide line with a neighbour exactly 5 um away
line(0, 300, 100, 306)
line(0, 311, 100, 315)

# a line exactly 5 um wide with a neighbour 4 um away
line(0, 400, 100, 405)
line(0, 409, 100, 413)

# upright wide strap crossing a narrow one, as a grid does
line(300, 0, 306, 200)
line(250, 100, 350, 104)

layout.write(sys.argv[1])
