R020 release run of release 1.3
===============================

``signoff run signoff/cinnabar.toml --release`` on the layout of run R019, in
its clone at commit 4948b5b, with the figures that R019 recorded (those of
R013). It took 40 minutes.

Excerpt of the report::

    PASS  lock         2 of 2 items passed
    PASS  bench        16 of 16 items passed
            note: the runs took 92 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed
    PASS  slack        81 of 81 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
            all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
            control: 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)
    PASS  lvs          26 of 26 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.56025 % (at most 1.6), 6.72 mV
    PASS  goals        3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS cinnabar: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.3 is signed off. Every check passes, with no pending row, and the
record is within its bounds. The mutant survivors are those of R019 (mutants
1, 12, 13 and 24 over all modules, 90, 92, 96, 103, 108 and 109 in control
logic), each with its verdict in the Verification chapter, section Mutants.
The bench's 92 s were measured beside the rest of the release run.

``make handoff`` then built every hand-off view in the same clone (GDS, LEF,
Liberty and SPEF of each corner, netlist, LVS netlist from the release run's
LVS of the same GDS, CDL, SDC of each mode, pad map and BSDL), and its check
that the committed pad map is the layout's passed (17 s).
