#!/usr/bin/env python3
"""A copy of a GDS with one poly box added in the top cell, for the mask comparison's bad case."""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
poly = layout.layer(66, 20)
box = top.bbox()
centre = box.center()
top.shapes(poly).insert(db.Box(centre.x, centre.y, centre.x + 150, centre.y + 150))
layout.write(sys.argv[2])
