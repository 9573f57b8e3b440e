R024 release 1.5 from a fresh clone
===================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit a5a9a64
with an empty build folder and the locked limits beside it. make built
release 1.3 from synthesis to GDS, the release 1.4 metal change and the
release 1.5 functional change, and started the sign-off of release 1.3. The
make process was stopped 57 minutes in by a command on this machine that
matched its command line; the release 1.3 sign-off run it had started went
on to its end. The clone was then brought to commit 1bc6a06 (release 1.5's
bench with the ``block_queue`` check, mutant row taken off the pending
list; no layout script changed, and every layout stamp stayed valid), and
the rest was run by hand in the clone, in the order of ``make signoff``:
``signoff run signoff/cinnabar_eco2.toml --record``, ``make
eco2-final-simulations eco2-plan-proof eco2-report`` and ``make
eco2-own-checks`` (the last three under commit 4c0093d's make files for
the mask comparison, which 1bc6a06 includes). The sign-off of release 1.4
was not run again: its DEF is identical to run R021's.

The three layouts rebuilt exactly where they should: release 1.3's DEF
SHA-256 ``51fe0aa3...`` (runs R013, R019 and R021), release 1.4's
``72e6c59a...`` (R021), and release 1.5's ``5ef323b8...``, identical with
its netlist to the working tree's build of the same commit.

Release 1.3 (``signoff/cinnabar.toml --record``): SIGNOFF PASS, 29 passed,
with the figures of R019 and R021 (setup +0.930 ns, hold +0.062 ns, 43.21
mW, IR 0.56%).

The change
----------

The ECO report (``build/cinnabar_eco2/eco_report.txt``)::

    673 cells added from the graft plan, 70 of them scan flops; 43 pins moved
    chains before: 1070 1071 1070 1070 flops
    chain 2: 16 flops of branch eco15__00515_ between u_core/u_regs/g_side[0].timer[0] and ...timer[1], 5.9 um from the run's centre
    chain 0: 16 flops of branch eco15__00518_ between u_core/u_engine/u_sequencer/load_index[2][3] and ..., 551.1 um from the run's centre
    chains after: 1087 1088 1088 1088 flops; 8 lockup latches added
    12 buffers on the change's gated clocks
    repair: 21 new cells sized, 104 cells added and 42 new cells taken out again
    1298 decap and fill cells gave way, 13568.1 um2 (sg13g2_decap_8 945, sg13g2_decap_4 128, sg13g2_fill_1 99, sg13g2_fill_2 126)
    564 decap and fill cells placed in the gaps left (sg13g2_decap_4 132, sg13g2_fill_2 182, sg13g2_fill_1 243, sg13g2_decap_8 7)
    cells added: 763 (sg13g2_slgcp_1 4, sg13g2_sdfrbp_1 70, ..., sg13g2_dllrq_1 8, sg13g2_tiehi 7, sg13g2_buf_4 12, ...)
    951 nets whose wires cross new cells or changed pins on Metal1, Metal2 are routed again
    169 nets whose pins changed lose their wires
    1925 nets routed or rewired
    cells added by the logic they join: u_core/u_regs 631, u_core/u_sample_in 39, u_core/u_engine 29,
        u_core/u_magnitude 29, u_tap 21, u_core/u_tracker 8, u_core/u_mbist 5, u_core/u_spi 1

The report lists every added cell with its kind, place and unit, the decap
and fill cells removed and placed, and each routed net with its wire per
layer. No cell of release 1.4 is resized; the repair sized 21 of the new
cells. ``make eco2-plan-proof``: the graft plan on the release synthesis is
EQUIVALENT to the patched synthesis (exit 0).

Sign-off of release 1.5
-----------------------

``signoff run signoff/cinnabar_eco2.toml --record`` (77 minutes beside the
release 1.3 run)::

    PASS  frozen       11 of 11 items passed
            note: clock_tree: frozen.except allows 94 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        16 of 16 items passed
            note: the runs took 110 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed
    PASS  lvs          (26 items)
    FAIL  drc          3 of 4 items passed
            fail rule/M2Fil.h: 2 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
            for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 1200.00), (1200.00, 1600.00)
    PASS  goals        9 of 9 items passed
    SIGNOFF FAIL cinnabar_eco2 (not signed off): 29 passed; failed: drc

The metal fill of the change took out every fill element in a 10 um halo
around the changed shapes and filled the halo again more sparsely (Metal2:
9,745 elements out, 4,981 in). In the 800 um window from (800, 1200) um the
Metal2 coverage fell from release 1.4's 25.49% to 24.77%. The fill step now
takes out only the elements within 1 um of a changed shape (Metal2: 2,988
out, 334 in) and the window holds 25.23%. Run R025 judges that GDS: LVS
passes, and M2Fil.h still fails in one of the two windows.

========================================  =================  =================
figure                                    release 1.4        release 1.5 (R024)
========================================  =================  =================
power at full load, typical               42.45 mW           42.59 mW
pads; internal, switching, leakage        6.75; 28.83,       6.75; 28.89,
                                          13.55, 0.07 mW     13.64, 0.07 mW
clock, sequential, combinational, macro   6.10, 12.67,       6.18, 12.72,
                                          5.55, 11.38 mW     5.56, 11.38 mW
setup / hold, func slow                   +0.930 / +0.221    +0.589 / +0.215
setup / hold, func typical                +2.041 / +0.128    +2.040 / +0.125
setup / hold, func fast                   +2.456 / +0.062    +2.457 / +0.062
setup / hold, shift slow                  +3.870 / +0.221    +3.197 / +0.215
setup / hold, shift typical               +5.663 / +0.128    +5.235 / +0.125
setup / hold, shift fast                  +6.645 / +0.062    +6.360 / +0.062
cells (synthesis; placed)                 27,100; 40,878     27,293; 41,641
scan chains                               1,070, 1,071,      1,087, 1,088,
                                          1,070, 1,070       1,088, 1,088
DRC, LVS                                  pass, 26 of 26     M2Fil.h, 26 of 26
static IR drop                            0.56%              0.56%
BLOCK_CYCLES, workload run                5,573              5,573
mutants (all, control)                    26 of 30, 14 of 20 26 of 30, 14 of 20
========================================  =================  =================

The release 1.4 column gives R021's power and the slack of release 1.3 in
this run, whose worst setup and hold release 1.4 kept (R021). mbist and
bscan equal func in every corner. The paths that lost margin are
the reset recovery paths into the new timer flops (worst
``u_core/u_regs/g_side[1].timer_2[8]`` at +0.589 ns slow): the release
reset tree reaches them through the repair's buffers, and they are clocked
through a new gate and buffer. Shift mode lost 0.67 ns at slow on the scan
paths of the new runs. Fast-corner hold stays +0.062 ns.

Own checks and simulations
--------------------------

``make eco2-final-simulations``: boundary register (277 records, 102 EXTEST
patterns) and memory BIST (63 fault runs) on the release 1.5 netlist, both
also with the slow and fast SDF, the SDF and boundary self-tests, the
``scan_out`` run (``BENCH PASS``, checked from 550 ns) and the mask
comparison against release 1.4 all pass. ``make eco2-own-checks``::

    idle_power: idle 2.534 mW is 10.2% of full load 24.840 mW (at most 15%)
    check_spares: 524 spare cells in 66 groups, 41117 other cells, farthest 133.1 um (limit 150), 0 beyond
    check_spares: spare area 9148 um2 of 663033 um2, 1.38% (allowed 1% to 2.5%), 0 untied inputs
    check_decap: 77496 decap cells, 946502 um2, 95.2% of the free space (at least 50%), fill 47666 um2
    check_tm2_spacing: PASS
    fourstate_reset: PASS
    scan_shift: PASS, 4 chains of 1087 to 1088 flops
    check_clock_slew: FAIL 8 clock pins over their limit
        eco15_clkbuf_9/A clk 0.5084 0.35 (slow corner)

The clock-slew miss is the change's own: each new clock gate drives the
buffers of its flops' groups, placed at each group's centre, over one long
net (0.51 ns at the slow corner against 0.35 ns, on the inputs of nine
buffers and two gate outputs; 0.32 ns on the best gate). The sign-off
command's clock check (150 ps at the typical corner) passes. A buffer next
to each gate ahead of the group buffers would mend it; that takes a new
layout run and is not done.

Not run here: the release run (``--release``) and the hand-off views of
release 1.5, and the kit's extra DRC rules on its GDS.
