"""Writes small pad rings for the pad-ring DRC check: good.gds and bad.gds.

usage: make_gds.py OUTDIR

Each is a 442.48 um die with the kit's four corner cells and one VDD pad on
the south side, read from the kit's I/O library at run time, and a
TopMetal2 strap of 20 um from the pad's vdd rail into the core, as the
layout's power grid draws it. bad.gds adds what the grid once dropped onto
that rail: a TopVia2 array of 33 by 7 cuts (0.9 um at a 1.96 um pitch) with
its TopMetal1 and TopMetal2 plates, over the pad cell's own TopVia2 cuts.
"""

import os
import sys

import klayout.db as db

TOP = "pad_ring_case"
CORNER = 180.62
PAD_X = 181.24
DIE = 442.48
TOPMETAL1 = (126, 0)
TOPVIA2 = (133, 0)
TOPMETAL2 = (134, 0)


def write(path, with_array):
    kit = db.Layout()
    kit.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"))
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell(TOP)
    cells = {}
    for name in ("sg13g2_Corner", "sg13g2_IOPadVdd"):
        cells[name] = layout.create_cell(name)
        cells[name].copy_tree(kit.cell(name))

    def place(name, trans):
        top.insert(db.DCellInstArray(cells[name].cell_index(), trans))

    # corners as the layout places them: r0, m0, r180 and m90
    place("sg13g2_Corner", db.DTrans(db.DTrans.R0, db.DVector(0, 0)))
    place("sg13g2_Corner", db.DTrans(db.DTrans.M0, db.DVector(0, DIE)))
    place("sg13g2_Corner", db.DTrans(db.DTrans.R180, db.DVector(DIE, DIE)))
    place("sg13g2_Corner", db.DTrans(db.DTrans.M90, db.DVector(DIE, 0)))
    place("sg13g2_IOPadVdd", db.DTrans(db.DTrans.R0, db.DVector(PAD_X, 0)))

    # the pad's vdd rail on TopMetal2 spans 7.5 to 72.5 by 141.5 to 156.5 um
    rail = db.DBox(PAD_X + 7.5, 141.5, PAD_X + 72.5, 156.5)
    top.shapes(layout.layer(*TOPMETAL2)).insert(db.DBox(rail.center().x - 10, rail.bottom, rail.center().x + 10, 220))
    if with_array:
        top.shapes(layout.layer(*TOPMETAL1)).insert(rail)
        top.shapes(layout.layer(*TOPMETAL2)).insert(rail)
        cuts = layout.layer(*TOPVIA2)
        for column in range(33):
            for row in range(7):
                left = rail.left + 0.69 + 1.96 * column
                bottom = rail.bottom + 1.17 + 1.96 * row
                top.shapes(cuts).insert(db.DBox(left, bottom, left + 0.9, bottom + 0.9))
    layout.write(path)


out = sys.argv[1]
write(os.path.join(out, "good.gds"), False)
write(os.path.join(out, "bad.gds"), True)
