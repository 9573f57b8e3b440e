R013 release 1.1 from a fresh clone
===================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 06ea8d2
with an empty build folder and the locked limits beside it, in one piece:
synthesis to GDS, the whole sign-off command with ``--record``, the own
checks and the final-netlist simulations with their self-tests. The layout's
DEF is identical to that of run R012, so the figures of that run's record
hold for this one.

Excerpt of the report::

    PASS  lock         3 of 3 items passed
    PASS  slack        81 of 81 items passed
    PASS  clocks       53 of 53 items passed
    PASS  coverage     3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN cinnabar (not signed off): 28 passed; open: mutants

    figures: power_mw=43.208 setup_slack_ns=0.93043 hold_slack_ns=0.061937
             synth_cells=27100 die_area_um2=5.6549e+06 bench_block_cycles=5573

The own checks passed as in R012: idle standard cells 2.431 mW, 9.8% of
24.740 mW and under the bound of 3.0 mW, clock-path slew 0.288 ns at the
slow corner, spares at 133.1 um and 1.42%, decap in 95.3% of the free rows,
TopMetal2 spacing clean, scan chains of 1,070 and 1,071 flops, no control
output unknown after reset. The boundary register simulations passed with
and without SDF, and memory BIST passed without delays and with the slow
corner's SDF; with the fast corner's SDF it missed both runs, as in R012.
Run R015 gives the cause and the fix in the simulation, after which both
corners pass on this layout.

Power by cell group at full load (sign-off power check, typical corner):

=====================  =========  =========
group                  R010       R013
=====================  =========  =========
sequential             20.86 mW   12.67 mW
macros                 13.10 mW   11.38 mW
clock                  6.92 mW    6.10 mW
pads                   6.75 mW    7.50 mW
combinational          6.11 mW    5.55 mW
total                  53.74 mW   43.21 mW
=====================  =========  =========

The table by unit is in the Own sign-off checks chapter, section Power by
unit.
