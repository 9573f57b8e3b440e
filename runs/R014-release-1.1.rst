R014 release run of release 1.1
===============================

``signoff run signoff/cinnabar.toml --release`` on the layout of run R013, in
its clone brought forward to commit c8ed1ad (documents, run records and the
overrun bench since 06ea8d2; no RTL, constraint or flow file), with the
figures that R013 recorded. It took 42 minutes beside the end of R013.

Excerpt of the report::

    PASS  lock         3 of 3 items passed
    PASS  slack        81 of 81 items passed
    PASS  power        6 of 6 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  goals        3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF FAIL cinnabar (not signed off): 29 passed; failed: mutants

A release takes no pending row, so the mutant bar that R013 showed as open
fails here, and release 1.1 is not signed off. Every other check passes,
the record within its bounds. ``make handoff`` built every hand-off view in
the same clone (GDS, LEF, Liberty and SPEF of each corner, netlist, LVS
netlist from R013's LVS run of the same GDS, CDL, SDC of each mode, pad map
and BSDL), and its check that the committed pad map is the layout's passed.
