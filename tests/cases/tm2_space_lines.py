#!/usr/bin/env python3
# Inputs of the TopMetal2 space check (rule TM2.bR: 5.0 um beside a line
# wider than 5.0 um, over a run of more than 50.0 um). Writes two GDS files
# with the top cell rsd_chip:
#   bad.gds, whose six places each break the rule once, and whose middles
#     the check must name (bad.expect, one "x y" line each):
#     two 10 um lines 2.0 um apart over 60 um, as the core ring's two
#       TopMetal2 sides stood in release 1.7 (the kit's deck misses these);
#     two closed 10 um rings 2.0 um apart;
#     a 10 um line beside a 3 um line, 2.0 um apart over 60 um (the kit's
#       deck marks these).
#   good.gds, which must pass: two 10 um lines 5.0 um apart over 60 um, two
#     3 um lines 2.0 um apart over 60 um, and two 10 um lines 2.0 um apart
#     over 40 um.
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def write(path, shapes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rsd_chip")
    index = layout.layer(*TOPMETAL2)
    for shape in shapes:
        top.shapes(index).insert(shape)
    layout.write(path)


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1).to_itype(0.001)


def ring(x0, y0, x1, y1, width):
    outer = db.Region(box(x0, y0, x1, y1))
    return outer - db.Region(box(x0 + width, y0 + width, x1 - width, y1 - width))


folder = sys.argv[1]
bad = [box(100, 100, 160, 110), box(100, 112, 160, 122),
       box(100, 300, 160, 310), box(100, 312, 160, 315)]
rings = ring(300, 100, 500, 300, 10) + ring(312, 112, 488, 288, 10)
write(f"{folder}/bad.gds", bad + list(rings.each()))
with open(f"{folder}/bad.expect", "w") as out:
    # the two lines, the rings' four sides, the wide and narrow lines
    out.write("130.00 111.00\n")
    out.write("400.00 111.00\n400.00 289.00\n311.00 200.00\n489.00 200.00\n")
    out.write("130.00 311.00\n")
good = [box(100, 500, 160, 510), box(100, 515, 160, 525),
        box(100, 600, 160, 603), box(100, 605, 160, 608),
        box(100, 700, 140, 710), box(100, 712, 140, 722)]
write(f"{folder}/good.gds", good)
print(f"wrote {folder}/bad.gds, {folder}/bad.expect and {folder}/good.gds")
