R019 release 1.3 from a fresh clone
===================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 4948b5b
with an empty build folder and the locked limits beside it, in one piece:
synthesis to GDS, the whole sign-off command with ``--record``, the own
checks and the final-netlist simulations with their self-tests (85 minutes).
The RTL, constraints and flow are those of release 1.1. The testbench adds
the ``block_time`` case to the ``overrun`` run and judges the ping number of
the ``overrun`` case's ping 2, and ``signoff/pending`` is gone.

The synthesized netlist and the final DEF are identical to those of run R013
(DEF SHA-256 ``51fe0aa3...``, netlist ``b34d2e17...``). The GDS has the same
size and the same 9,276,773 records as R013's, and differs only inside the
time stamps of its BGNLIB record and its 426 BGNSTR records (a
record-by-record comparison). Every layout figure therefore equals R013's.

Excerpt of the report::

    PASS  lock         2 of 2 items passed
    PASS  bench        16 of 16 items passed
            note: the runs took 78 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed
            note: lines: 99.4% by the design's own bench alone, which is what binds at a release
            note: branches: 99.0% by the design's own bench alone, which is what binds at a release
    PASS  slack        81 of 81 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 70.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        3 of 3 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cinnabar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    figures: power_mw=43.208 setup_slack_ns=0.93043 hold_slack_ns=0.061937
             synth_cells=27100 die_area_um2=5.6549e+06 bench_block_cycles=5573

The recorded figures are those of R013, so ``runs/signoff.csv`` is unchanged.
The own checks passed with R013's figures: idle standard cells 2.431 mW, 9.8%
of 24.740 mW, clock-path slew 0.288 ns at the slow corner,
spares at 133.1 um and 1.42%, decap in 95.3% of the free rows, TopMetal2
spacing clean, scan chains of 1,070 and 1,071 flops, no control output
unknown after reset. The boundary register simulations passed with and
without SDF, memory BIST passed in its 63 runs without delays and with the
SDF of both corners, and every self-test saw its bad inputs fail.

Mutants before and after, over the same draw:

=====================================  =============  =============
draw                                   R017 (1.2)     R019 (1.3)
=====================================  =============  =============
all modules, design bench              25 of 30       26 of 30
control logic, design bench            14 of 20       14 of 20
=====================================  =============  =============

The block-time mutant (mutant 6, bit 3 of the port block time stuck at 1 in
the comparison of the two sides) moved to caught. The ``block_time`` case
walks each side's next block from 7 cycles after a block's last write to 40
before, and starboard counts of 3, 6 and 7 cycles read 0 with the mutant, so
the run fails at ``block_time: ping 1 block 6: BLOCK_CYCLES is 0 after a
written block``. Release 1.2's verdict that no test could show it did not
hold: the timer restart reaches the count under 8 cycles that it needs at the
pins. The survivors are mutants 1, 12, 13 and 24 over all modules and 90,
92, 96, 103, 108 and 109 in control logic, each with its verdict in the
Verification chapter, section Mutants. Both bars are met, and no item is
pending.

The bench's 78 s were measured beside the rest of the sign-off run. The
``block_time`` case adds about 2 s to ``overrun`` on this machine (2.05 s from
its load to the run's end, timed on the run's printed lines); the host's load
made whole-bench times vary by more than that between repeats.
