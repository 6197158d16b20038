#!/usr/bin/env python3
"""Write handoff_pins.gds, the layout of the small block that handoff_pins.lef abstracts.

Run with a Python that has the klayout module: python3 tests/cases/handoff_pins_gds.py
"""
import os

import klayout.db as db

# Kit stream layers: drawing, pin and pin label of each metal, and the block boundary
METALS = {"Metal2": 10, "Metal3": 30, "TopMetal1": 126}
PIN, LABEL = 2, 25
BOUNDARY = (189, 4)

# Pin name, metal, box in microns
PINS = [
    ("a", "Metal3", (0.0, 4.96, 1.0, 5.16)),
    ("b", "Metal2", (9.74, 0.0, 9.94, 1.0)),
    ("VDD", "TopMetal1", (2.0, 1.0, 4.2, 11.0)),
    ("VDD", "TopMetal1", (12.0, 1.0, 14.2, 11.0)),
]

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("handoff_pins")
cell.shapes(layout.layer(*BOUNDARY)).insert(db.DBox(0, 0, 20, 12))
labelled = set()
for name, metal, (left, bottom, right, top) in PINS:
    box = db.DBox(left, bottom, right, top)
    cell.shapes(layout.layer(METALS[metal], 0)).insert(box)
    cell.shapes(layout.layer(METALS[metal], PIN)).insert(box)
    if name not in labelled:
        cell.shapes(layout.layer(METALS[metal], LABEL)).insert(db.DText(name, box.center().x, box.center().y))
        labelled.add(name)

# The library name tells where the file comes from; no time stamps, so that a rerun writes the same bytes
options = db.SaveLayoutOptions()
options.gds2_libname = "handoff_pins_gds.py"
options.gds2_write_timestamps = False
layout.write(os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_pins.gds"), options)
