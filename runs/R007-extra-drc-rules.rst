R007 the kit's extra DRC rules on the layout of R006
====================================================

The sign-off command's drc alone, with the kit's extra rules switched on
(``make drc-extra``, a copy of the configuration with ``extra_rules = true``),
on the GDS of sign-off run R006. It ran for 39 minutes, most of it in the
extra rules, which run on one core. Every other deck passed.

Excerpt of the report::

    FAIL  drc          3 of 5 items passed, 2318 s
            fail rule/Pad.gR: 1133 of 'Min. recommended TopMetal1 (within dfpad) enclosure of TopVia2 = 1.40'
            fail rule/Pad.kR: 8672 of 'TopVia2 under Pad not allowed (TopVia2 may be damaged during packaging process, ...)'
            note: not counted: 896 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

Every marker lies inside one of the twelve bond pads of the core supply pads
(VDD and VSS), none at the I/O supply or signal pads. The bond pads carry
their supply, and their pins hold both TopMetal1 and TopMetal2, so the power
grid's second pass, which connects TopMetal1 to TopMetal2 over the finished
grid, put a TopVia2 array into each of them, under the pad opening. A bond pad
meets its pad cell through the cell's own pin and needs no such via.

Fix, in the power grid stage (commit f47b9f9): after the last pass, every
TopVia2 array of VDD and VSS that overlaps a bond pad is removed (12 arrays).
The same check on the final layout is run R009.

=============  ==========  ==========
rule           R006 GDS    after fix
=============  ==========  ==========
Pad.kR         8,672       0 (R009)
Pad.gR         1,133       0 (R009)
=============  ==========  ==========
