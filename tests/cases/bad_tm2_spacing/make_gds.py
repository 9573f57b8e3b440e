"""Writes bad.gds, with TopMetal2 lines too close, and good.gds, with lines just inside the rule."""

import sys

import klayout.db as db


def write(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    layer = layout.layer(134, 0)
    for left, bottom, right, top_edge in boxes:
        top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))
    layout.write(path)


out = sys.argv[1]

# wide pair 4 um apart over 100 um, and a wide line 3 um from a narrow one over 200 um
write(f"{out}/bad.gds", [
    (0, 0, 10, 100), (14, 0, 24, 100),
    (100, 0, 106, 200), (109, 0, 111, 200),
])

# wide pair exactly 5 um apart, lines exactly 5 um wide 2 um apart, a wide pair
# 3 um apart over exactly 50 um, and a wide line drawn as two abutting halves
write(f"{out}/good.gds", [
    (0, 0, 10, 100), (15, 0, 25, 100),
    (100, 0, 105, 100), (107, 0, 112, 100),
    (200, 0, 210, 50), (213, 0, 223, 50),
    (300, 0, 305, 100), (305, 0, 310, 100), (315, 0, 325, 100),
])
