R022 release run of release 1.4
===============================

``signoff run signoff/cinnabar_eco1.toml --release`` on the release 1.4
layout of run R021, in its clone at commit fd29b24, with the figures that
R021 recorded for ``cinnabar_eco1``. It took 40 minutes.

Excerpt of the report::

    PASS  lock         2 of 2 items passed
    PASS  bench        16 of 16 items passed
            note: the runs took 84 s in all; over 40 s makes gatesim and mutants slow
    PASS  frozen       13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        81 of 81 items passed
    PASS  power        6 of 6 items passed
    PASS  lvs          26 of 26 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS cinnabar_eco1: 31 passed; not applicable: rebuilt, levels, faults

    figures: power_mw=42.451 setup_slack_ns=0.93043 hold_slack_ns=0.061937
             synth_cells=27100 die_area_um2=5.6549e+06 bench_block_cycles=5573

Release 1.4 is signed off. Every check passes with no pending row, the frozen
check holds the base layers, placement, pins, outline, clock tree and the
six untouched metal and via layers of release 1.3, the change's goals hold
(no cell added, removed, resized or moved, 14 nets routed again, 42.45 mW),
and the record is within its bounds. The mutant survivors are those of R019
and R021. The bench's 84 s were measured beside the rest of the release run.

``make handoff-eco`` then built every hand-off view of release 1.4 in the
same clone (GDS, LEF, Liberty and SPEF of each corner, netlist, LVS netlist
from R021's LVS of the same GDS, CDL, SDC of each mode, pad map and BSDL),
and its check that the committed pad map is the layout's passed (21 s).
Against release 1.3's views (run R020) the pad map, the BSDL and the SDC
of every mode are identical. The LEF holds the same lines in another order
(the four supply pins come first, since the views are written from a
database read back from the final DEF), and the CDL's ports follow that
order. The Liberty models differ in the order of their arcs and in the
``scan_out`` arcs, which now pass the spare multiplexers.
