#!/usr/bin/env python3
# ============================================================================
# make_cases.py : layouts for the layout antenna check
# ============================================================================
"""Write three one-gate layouts into a folder.

Each has one gate of 0.2 um2 whose poly reaches Metal1, Metal2 and a Metal3
wire of 60 um2 (ratio 300 at Metal3 against the limit of 200):

  bare.gds         no diode
  late_diode.gds   a diode that joins the wire only through Metal4
  diode.gds        a diode beside the gate, joined on Metal1

Usage: make_cases.py FOLDER
"""

import os
import sys

import klayout.db as db

LAYERS = {
    "activ": (1, 0), "gatpoly": (5, 0), "cont": (6, 0), "metal1": (8, 0),
    "via1": (19, 0), "metal2": (10, 0), "via2": (29, 0), "metal3": (30, 0),
    "via3": (49, 0), "metal4": (50, 0),
}


def write(path, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(x0, y0, x1, y1))

    # gate, poly pad and its stack up to Metal3
    box("activ", 0.0, 0.0, 2.0, 1.0)
    box("gatpoly", 0.9, -0.3, 1.1, 1.3)
    box("gatpoly", 0.8, 1.3, 1.2, 1.7)
    box("cont", 0.92, 1.42, 1.08, 1.58)
    box("metal1", 0.75, 1.3, 1.25, 1.75)
    box("via1", 0.9, 1.45, 1.1, 1.65)
    box("metal2", 0.75, 1.3, 1.25, 1.8)
    box("via2", 0.9, 1.5, 1.1, 1.7)
    box("metal3", 0.8, 1.5, 300.8, 1.7)

    if diode == "near":
        box("activ", 3.0, 1.0, 4.0, 2.0)
        box("cont", 3.42, 1.42, 3.58, 1.58)
        box("metal1", 1.25, 1.35, 3.7, 1.65)
    elif diode == "late":
        # diode at the far end, up to Metal4 and back down to the wire
        box("activ", 310.0, 1.0, 311.0, 2.0)
        box("cont", 310.42, 1.42, 310.58, 1.58)
        box("metal1", 310.3, 1.3, 310.7, 1.7)
        box("via1", 310.4, 1.4, 310.6, 1.6)
        box("metal2", 310.3, 1.3, 310.7, 1.7)
        box("via2", 310.4, 1.4, 310.6, 1.6)
        box("metal3", 310.3, 1.3, 310.7, 1.7)
        box("via3", 310.4, 1.4, 310.6, 1.6)
        box("metal4", 299.0, 1.3, 310.7, 1.7)
        box("via3", 299.5, 1.5, 299.7, 1.7)

    layout.write(path)


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "bare.gds"), None)
    write(os.path.join(folder, "late_diode.gds"), "late")
    write(os.path.join(folder, "diode.gds"), "near")


if __name__ == "__main__":
    main()
