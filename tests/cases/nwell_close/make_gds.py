"""Writes a bad layout for the nwell stand-in check's negative target: two
NWell rectangles 0.3 um apart in cell nwell_close, closer than the kit's
NWell space. Usage: make_gds.py OUT.gds"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("nwell_close")
nwell = layout.layer(31, 0)
cell.shapes(nwell).insert(db.Box(0, 0, 5000, 5000))
cell.shapes(nwell).insert(db.Box(5300, 0, 10300, 5000))
layout.write(sys.argv[1])
