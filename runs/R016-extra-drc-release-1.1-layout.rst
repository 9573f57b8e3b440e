R016 extra DRC rules on the release 1.1 layout
==============================================

``make drc-extra`` on the main checkout at commit d40d3ae, whose final DEF is
identical to the one of run R013 (SHA-256 ``51fe0aa3...``), so this is the
layout of release 1.1 and of any rebuild of its RTL, constraints and flow. The
kit's extra rules had last run on release 1.0 (R009). The run took 41 minutes
(2,466 s in the deck)::

    PASS  drc          3 of 3 items passed, 2466 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 863 KLayout rules, density
            note: not counted: 896 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The 896 markers lie inside the kit's pad cells, where the bond pad meets its
I/O cell, as in R009. Nothing else was found.
