R027 releases 1.3, 1.4 and 1.5 from a fresh clone
=================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 52aaaf1
with an empty build folder and the locked limits beside it, in one piece
(4 hours 19 minutes, exit status 0): release 1.3 from synthesis to GDS, the release 1.4 metal
change, the release 1.5 functional change, then for each release in turn
the whole sign-off command with ``--record``, its own checks and its
final-netlist simulations; for release 1.4 the two ``scan_out`` runs and
the mask comparison; for release 1.5 the ``scan_out`` run, the mask
comparison, the graft proof and the ECO report. Beside it, in the main
checkout, ran the part sign-off and the extra DRC rules of run R026.

The layouts rebuilt exactly where they should: release 1.3's DEF SHA-256
``51fe0aa3...`` (runs R013, R019, R021, R024), release 1.4's
``72e6c59a...`` (R021, R024), and release 1.5's ``a90d0ca1...``, identical
to that of the main checkout at 52aaaf1 and 01e4f0d (R026).

Verdicts::

    SIGNOFF PASS cinnabar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cinnabar_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cinnabar_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Releases 1.3 and 1.4 recorded the figures of R021 (``runs/signoff.csv``
unchanged for them). Release 1.5 recorded setup slack +0.660 ns (R024:
+0.589), 42.59 mW, 663,098 um2 of cells and 2,625,210 um of wire.

Release 1.5's sign-off
----------------------

::

    PASS  bench        16 of 16 items passed
            note: the runs took 97 s in all; over 40 s makes gatesim and mutants slow
    PASS  frozen       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
            note: lines: 99.4% by the design's own bench alone, which is what binds at a release
            note: branches: 98.8% by the design's own bench alone, which is what binds at a release
    PASS  rtl          7 of 7 items passed
    PASS  power        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          26 of 26 items passed
    PASS  goals        9 of 9 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cinnabar_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Mutants 26 of 30 over all modules and 14 of 20 in control logic; coverage
99.496% of lines (1,778 of 1,787) and 98.909% of branches (725 of 733) over
both benches; IR drop 0.561% on VDD and 0.336% on VSS.

The frozen check against the release 1.4 DEF: ports, pins, pin order,
outline, placement, clock tree and the layers TopVia1, TopMetal1, TopVia2
and TopMetal2 have 0 changes, with ``frozen.except`` allowing 98 clock-tree
changes (the new gates, buffers, flops and lockup latches) and every one of
its names matching one. Its figures: ``cells_added`` 768, ``cells_removed``
0, ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 1,299; each is
within its goal.

The change
----------

The ECO report (``build/cinnabar_eco2/eco_report.txt``) is that of R026::

    673 cells added from the graft plan, 70 of them scan flops; 43 pins moved
    chains before: 1070 1071 1070 1070 flops
    chains after: 1087 1088 1088 1088 flops; 8 lockup latches added
    12 buffers on the change's gated clocks, fed by 4 buffers beside their gates
    repair: 14 new cells sized, 106 cells added and 43 new cells taken out again
    1300 decap and fill cells gave way, 13637.0 um2 (sg13g2_decap_8 951, sg13g2_decap_4 129, sg13g2_fill_1 97, sg13g2_fill_2 123)
    569 decap and fill cells placed in the gaps left (sg13g2_decap_4 132, sg13g2_fill_2 185, sg13g2_fill_1 246, sg13g2_decap_8 6)
    cells added: 768 (sg13g2_slgcp_1 4, sg13g2_sdfrbp_1 70, ..., sg13g2_dllrq_1 8, sg13g2_tiehi 6, sg13g2_buf_8 4, sg13g2_buf_4 12, sg13g2_buf_2 4)
    953 nets whose wires cross new cells or changed pins on Metal1, Metal2 are routed again
    169 nets whose pins changed lose their wires
    1932 nets routed or rewired

Commit 52aaaf1 writes each routed net's wire per layer as the length of its
first segment on that layer; commit 01e4f0d sums every segment, with the
same DEF (R026). The report of this run has the first-segment lengths.

Before and after
----------------

========================================  =================  =================
figure                                    release 1.4        release 1.5 (R027)
========================================  =================  =================
power at full load, typical               42.45 mW           42.59 mW
setup / hold, func slow                   +0.930 / +0.221    +0.660 / +0.215
setup / hold, func typical                +2.041 / +0.128    +2.043 / +0.125
setup / hold, func fast                   +2.456 / +0.062    +2.459 / +0.062
setup / hold, shift slow                  +3.870 / +0.221    +2.935 / +0.215
setup / hold, shift typical               +5.663 / +0.128    +5.083 / +0.125
setup / hold, shift fast                  +6.645 / +0.062    +6.265 / +0.062
cells (synthesis; placed)                 27,100; 40,878     27,293; 41,646
scan chains                               1,070, 1,071,      1,087, 1,088,
                                          1,070, 1,070       1,088, 1,088
DRC, LVS                                  pass, 26 of 26     pass, 26 of 26
static IR drop                            0.56%              0.56%
BLOCK_CYCLES, workload run                5,573              5,573
mutants (all, control)                    26 of 30, 14 of 20 26 of 30, 14 of 20
========================================  =================  =================

The release 1.4 column gives R021's power and the slack of release 1.3 in
R021, whose worst setup and hold release 1.4 kept. mbist and bscan equal
func in every corner. Paths that lost margin: func slow setup, worst from
``g_side[0].timer_2[1]`` to ``g_side[0].timer_2[15]``, the new timer's own
count through copied logic placed in decap space (R024's worst, the reset
recovery into ``g_side[1].timer_2[8]``, is now +3.301 ns, since the buffer
beside each gate makes the new flops' clock later); shift slow, the
recovery from ``rst_n`` into ``g_side[1].timer_2[8]`` (+2.935 ns), where
shift mode times the reset pin straight from its pad. Fast-corner hold
stays +0.062 ns on a release 1.4 path.

Own checks and simulations
--------------------------

``make -k -j2 eco2-own-checks eco2-final-simulations``, ``make -k
eco2-plan-proof eco2-report``::

    check_clock_slew: PASS   (12 times: four modes, three corners; worst 0.296 ns at slow, on a release 1.4 buffer)
    check_spares: 524 spare cells in 66 groups, 41122 other cells, farthest 133.1 um (limit 150), 0 beyond
    check_decap: 77488 decap cells, 946406 um2, 95.2% of the free space (at least 50%), fill 47697 um2
    check_tm2_spacing: 135 TopMetal2 shapes, 100 parts wider than 5 um, 0 violations of 5 um over a run of more than 50 um
    idle_power: idle 2.534 mW is 10.2% of full load 24.840 mW (at most 15%)
    scan_shift: PASS, 4 chains of 1087 to 1088 flops
    fourstate_reset: PASS
    bscan_netlist: PASS, 277 records of IR capture, IDCODE, 6 instructions, SAMPLE, PRELOAD, 102 EXTEST patterns and the return to the core
                   (zero delay, slow SDF, fast SDF)
    bist_netlist: PASS, 63 runs (zero delay); PASS, 2 runs (slow SDF); PASS, 2 runs (fast SDF)
    bscan-selftest: every bad input failed
    bist-selftest: bist_sdf_short_period: fail, as expected
    scan_out_test: PASS (checked from 550 ns)
    mask_diff: PASS

The power breakdown and the graft proof (the plan on the release synthesis
EQUIVALENT to the patched synthesis) ended with exit status 0. The own
clock-slew check, which failed on eight pins in R024 (0.51 ns), passes on
every pin. Not in this run: the kit's extra DRC rules, which ``make
signoff`` runs from commit 360253f on; they ran in the main checkout on the
GDS of this commit (R026, seven fill-space markers) and on the mended GDS
(R028, pass).
