R006 sign-off run 4: SIGNOFF PASS
=================================

The whole sign-off command, with ``--record``, on the configuration of commit
f450d52 and the same layout as run R005 (``make gds`` found nothing to
redo from the flow inputs of that commit). The only change from R005 is the
crossing entry for the SPI slave's direct reset. It ran for 30 minutes.

Excerpt of the report::

    PASS  crossings    23 of 23 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        81 of 81 items passed
    PASS  gatesim      16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: not counted: 896 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  lvs          26 of 26 items passed
    SIGNOFF PASS cinnabar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===================  ===============================
figure               value
===================  ===============================
setup slack          +0.616 ns (func, slow)
hold slack           +0.056 ns
static IR drop       0.48% (5.7 mV), full-load window
power, full load     54.48 mW
clock slew           70 ps at the typical corner
cell area            649,158 um2
die area             5.726 mm2
wire length          2.50 m
router violations    0
===================  ===============================

The own checks ran on the same layout after run R005 and passed (see R005);
the clock-slew check, which no constraint needs, is left out of them. The
static drop is taken at the power of the workload's full-load window, in
which the engine processes the next ping's blocks while the resampler sends
lines; at 1.25 times that power it is 0.60%, against the 2% limit.
