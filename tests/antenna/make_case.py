#!/usr/bin/env python3
"""Writes a small GDS that breaks the antenna rule: one gate under a large Metal1 plate."""

import sys

import klayout.db as db

# Kit layers (layer, datatype)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def box(layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    top.shapes(index).insert(db.DBox(x1, y1, x2, y2))


# Draw a gate of 0.13 x 1 um
box(ACTIV, 0.0, 0.0, 1.0, 1.0)
box(GATPOLY, 0.435, -0.5, 0.565, 2.0)

# Join the gate to a 60 x 60 um plate, far over the ratio of 200
box(GATPOLY, 0.3, 1.6, 0.7, 2.0)
box(CONT, 0.41, 1.71, 0.57, 1.87)
box(METAL1, 0.3, 1.6, 60.3, 61.6)

layout.write(sys.argv[1])
print(f"make_case: wrote {sys.argv[1]}, a 0.13 um2 gate under 3,600 um2 of Metal1")
