R018 release run of release 1.2
===============================

``signoff run signoff/cinnabar.toml --release`` on the layout of run R017, in
its clone at commit 4fdf972, with the figures that R017 recorded (those of
R013). It took 33 minutes.

Excerpt of the report::

    PASS  lock         2 of 2 items passed
    PASS  bench        16 of 16 items passed
            note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed
    PASS  slack        81 of 81 items passed
    PASS  gatesim      20 of 20 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  lvs          26 of 26 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF FAIL cinnabar (not signed off): 29 passed; failed: mutants

A release takes no pending row, so the mutant bar fails here, one mutant
short, and release 1.2 is not signed off. Every other check passes, the
record within its bounds. The control-logic bar passes at 14 of 20. The
survivors are those of R017 (mutants 1, 6, 12, 13 and 24 over all modules),
and the Verification chapter, section Mutants, gives each one's verdict.

``make handoff`` then built every hand-off view in the same clone (GDS, LEF,
Liberty and SPEF of each corner, netlist, LVS netlist from R017's LVS run of
the same GDS, CDL, SDC of each mode, pad map and BSDL), and its check that the
committed pad map is the layout's passed.
