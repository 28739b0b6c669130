"""Draws the TopMetal2 cases of the spacing check: draw_topmetal2.py OUT_DIR"""
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def draw(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell('tm2_case')
    layer = layout.layer(*TOPMETAL2)
    for left, bottom, right, top in boxes:
        cell.shapes(layer).insert(db.DBox(left, bottom, right, top))
    layout.write(path)


out = sys.argv[1]

# Breaks TM2.bR twice: a 10 um strap with a 2 um line 4 um away over 100 um,
# and a ring of 8 um sides with a strap 3 um inside it over 80 um
draw(f'{out}/tm2_pair.gds', [
    (0, 0, 10, 100), (14, 0, 16, 100),
    (100, 0, 108, 120), (100, 112, 200, 120), (192, 0, 200, 120), (100, 0, 200, 8),
    (111, 20, 117, 100),
])

# Meets it: 5 um apart over 100 um, 4 um apart over 50 um exactly, and two
# lines of 5 um, which are not wide, 3 um apart over 100 um
draw(f'{out}/tm2_near.gds', [
    (0, 0, 10, 100), (15, 0, 17, 100),
    (40, 0, 50, 100), (54, 20, 56, 70),
    (80, 0, 85, 100), (88, 0, 93, 100),
])
