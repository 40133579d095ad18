#!/usr/bin/env python3
"""Writes a small GDS whose M3 landing ends 23 nm from the side of an M3 wire, against the rule's 25 nm."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("greenshank_pau")


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))


# Wide apart on M1 and M2
box(19, 0.0, 0.0, 0.018, 1.0)
box(19, 0.2, 0.0, 0.218, 1.0)
box(20, 0.0, 0.0, 1.0, 0.018)
box(20, 0.0, 0.2, 1.0, 0.218)

# M3: a wire and a grid landing 198 nm wide and 34 nm tall, its end 23 nm from the wire
box(30, 0.0, 0.0, 0.018, 2.0)
box(30, 0.041, 0.983, 0.239, 1.017)

layout.write(sys.argv[1])
