#!/usr/bin/env python3
"""Writes antenna_bad.gds, a bad input for scripts/antenna_gds.py (make test-antenna-gds).

Two gates of 0.13 x 1 um, each with 100 um2 of Metal2 on its poly, a ratio near 770:
  - gate_a has no diode at all;
  - gate_b has a 1 um2 n+ diode that joins its net only through Metal3, so the Metal2
    is laid while the gate stands alone. The kit's deck as shipped passes gate_b, since
    the finished net holds a diode; the check's copy counts the Metal2.
Layers are the kit's drawing layers by number: Activ 1, GatPoly 5, Cont 6, Metal1 8,
Metal2 10, Via1 19, Via2 29, Metal3 30.

    antenna_bad_gds.py OUT.gds     (with the klayout module, $PYTHON_EXE)
"""
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
          "Metal2": (10, 0), "Via1": (19, 0), "Via2": (29, 0), "Metal3": (30, 0)}


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")
    index = {name: layout.layer(*number) for name, number in LAYERS.items()}

    def box(layer, x1, y1, x2, y2, dx=0.0):
        top.shapes(index[layer]).insert(db.DBox(x1 + dx, y1, x2 + dx, y2))

    def gate(dx):
        """A transistor whose poly reaches a Metal2 wire of 1 x 100 um"""
        box("Activ", 0.0, 0.0, 2.0, 1.0, dx)
        box("GatPoly", 0.935, -0.2, 1.065, 2.0, dx)
        box("GatPoly", 0.8, 1.4, 1.2, 2.0, dx)
        box("Cont", 0.92, 1.62, 1.08, 1.78, dx)
        box("Metal1", 0.8, 1.5, 1.3, 1.9, dx)
        box("Via1", 0.905, 1.605, 1.095, 1.795, dx)
        box("Metal2", 0.5, 1.5, 1.5, 101.5, dx)

    gate(0.0)     # gate_a
    gate(20.0)    # gate_b
    # gate_b's diode at x 10 um, joined to gate_b's Metal2 by Metal3 only
    box("Activ", 10.0, 0.0, 11.0, 1.0)
    box("Cont", 10.42, 0.42, 10.58, 0.58)
    box("Metal1", 10.3, 0.3, 10.7, 0.7)
    box("Via1", 10.405, 0.405, 10.595, 0.595)
    box("Metal2", 10.3, 0.3, 10.7, 0.7)
    box("Via2", 10.405, 0.405, 10.595, 0.595)
    box("Via2", 20.905, 2.405, 21.095, 2.595)
    box("Metal3", 10.3, 0.3, 10.7, 2.7)
    box("Metal3", 10.3, 2.3, 21.2, 2.7)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
