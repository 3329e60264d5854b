#!/usr/bin/env python3
"""Deliberate bad input for the layer comparison: one standard cell moved by a site
(0.48 um), as a placement change would. shift_cell.py IN.gds OUT.gds"""

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for instance in top.each_inst():
    if instance.cell.name.startswith("sg13g2_nand2"):
        instance.transform(db.Trans(db.Vector(int(round(0.48 / layout.dbu)), 0)))
        print(f"moved one {instance.cell.name}")
        break
layout.write(sys.argv[2])
