"""A small GDS that breaks two of the kit's rules that sign-off does not run.

Generated input for make check-kit-drc-bad (written to the path given as
-rd output=...): a GatPoly fill square that half covers an Activ fill
square, with no end cap beyond it (GFil.j, extra rules), and two TopMetal2
lines 10 um wide and 200 um long that stand 4 um apart (TM2.bR, a
recommended rule). Run with klayout -b -r.
"""
import sys

import pya

if "output" not in globals():
    sys.exit("kit_drc_bad: -rd output=... is missing")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("kit_drc_bad")


def box(layer, datatype, left, bottom, right, top_edge):
    top.shapes(layout.layer(layer, datatype)).insert(pya.DBox(left, bottom, right, top_edge))


# Activ fill and a GatPoly fill square across its right edge, 0.1 um beyond it.
box(1, 22, 10.0, 10.0, 13.4, 13.4)
box(5, 22, 11.7, 11.0, 13.5, 12.4)
# Two wide TopMetal2 lines with a long parallel run, 4 um apart.
box(134, 0, 10.0, 30.0, 210.0, 40.0)
box(134, 0, 10.0, 44.0, 210.0, 54.0)
layout.write(output)  # noqa: F821 (given by -rd)
print(f"kit_drc_bad: wrote {output}")  # noqa: F821
