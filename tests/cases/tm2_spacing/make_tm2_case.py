#!/usr/bin/env python3
import sys

import klayout.db as db

# TopMetal2 drawing in the kit's layer map
TM2 = (134, 0)

# Pairs of lines on one layer, each (width, length, gap) in um and side by
# side along x. Only the first breaks TM2.bR, the others sit just outside it
# on one parameter each.
PAIRS = [
    (8.0, 60.0, 3.0),  # wide, long run, close
    (8.0, 40.0, 3.0),  # run under 50 um
    (8.0, 60.0, 6.0),  # gap over 5 um
    (4.0, 60.0, 3.0),  # neither line wider than 5 um
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_case")
layer = layout.layer(*TM2)

y = 0.0
for width, length, gap in PAIRS:
    for offset in (0.0, width + gap):
        top.shapes(layer).insert(db.DBox(0.0, y + offset, length, y + offset + width))
    y += 2 * width + gap + 40.0

layout.write(sys.argv[1])
