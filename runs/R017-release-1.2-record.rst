R017 release 1.2 from a fresh clone
===================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 4fdf972
with an empty build folder and the locked limits beside it, in one piece:
synthesis to GDS, the whole sign-off command with ``--record``, the own
checks and the final-netlist simulations with their self-tests (64 minutes).
The RTL, constraints and flow are those of release 1.1, and the testbench has
the new ``smp_reset`` and ``overrun`` runs.

The synthesized netlist and the final DEF are identical to those of run R013
(DEF SHA-256 ``51fe0aa3...``). The GDS has the same size and differs from
R013's in 2,562 bytes, all inside the time stamps of its BGNLIB record and of
its 426 BGNSTR records (a record-by-record comparison), and KLayout's layout
comparison finds the two identical. Every layout figure therefore equals
R013's.

Excerpt of the report::

    PASS  lock         2 of 2 items passed
    PASS  bench        16 of 16 items passed
            note: the runs took 66 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed
            note: lines: 99.4% by the design's own bench alone, which is what binds at a release
            note: branches: 99.0% by the design's own bench alone, which is what binds at a release
    PASS  slack        81 of 81 items passed
    PASS  gatesim      20 of 20 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: control: 70.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        3 of 3 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN cinnabar (not signed off): 28 passed; open: mutants

    figures: power_mw=43.208 setup_slack_ns=0.93043 hold_slack_ns=0.061937
             synth_cells=27100 die_area_um2=5.6549e+06 bench_block_cycles=5573

The recorded figures are those of R013, so ``runs/signoff.csv`` is unchanged.
The own checks passed with R013's figures: idle standard cells 2.431 mW, 9.8%
of 24.740 mW, clock-path slew 0.288 ns at the slow corner, spares at 133.1 um
and 1.42%, decap in 95.3% of the free rows, TopMetal2 spacing clean, scan
chains of 1,070 and 1,071 flops, no control output unknown after reset. The
boundary register simulations passed with and without SDF, memory BIST
passed in its 63 runs without delays and with the SDF of both corners, and
every self-test saw its bad inputs fail.

Mutants before and after, over the same draw:

=====================================  =============  =============
draw                                   R014 (1.1)     R017 (1.2)
=====================================  =============  =============
all modules, design bench              23 of 30       25 of 30
control logic, design bench            14 of 20       14 of 20
=====================================  =============  =============

The resampler's held word after a write (now caught by ``overrun``) and the
``smp_clk`` synchronizer's second flop without reset (now caught by
``smp_reset``) moved to caught. The survivors are mutants 1, 6, 12, 13 and 24
over all modules and 90, 92, 96, 103, 108 and 109 in control logic, and the
Verification chapter, section Mutants, gives each one's verdict. The bar of
26 is missed by one, and the mutant check stays in the pending list.
