R021 release 1.4 from a fresh clone
===================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit fd29b24
with an empty build folder and the locked limits beside it, in one piece:
release 1.3 from synthesis to GDS, then the metal change on its routed
layout, then for each the whole sign-off command with ``--record``
(``signoff/cinnabar.toml``, then ``signoff/cinnabar_eco1.toml``), the own
checks and the final-netlist simulations, and for release 1.4 the two
``scan_out`` runs and the mask comparison (142 minutes, with the first 54 beside run R023). The RTL, constraints,
locked limits, testbench, bench cases and release 1.3 flow are unchanged.

Release 1.3 rebuilt exactly: the synthesized netlist and the final DEF are
identical to those of runs R013 and R019 (DEF SHA-256 ``51fe0aa3...``,
netlist ``b34d2e17...``), and the GDS differs from R019's only in the time
stamps of its BGNLIB record and its 426 BGNSTR records. Its sign-off gives
SIGNOFF PASS with 29 checks and records the same figures as before, and its
own checks and final-netlist simulations pass as in R019.

The change
----------

The ECO report (``build/cinnabar_eco/scan_out.rpt``)::

    66 free spare sg13g2_mux2_1 cells, 33 test_mode nets
    chain 0: end u_core/u_resampler/ground[1]$_DFF_PN0_, boundary u_bsr/_241_/A1, spare spare_18_mux2 at 30.4 um from it, test_mode net net929 at 195.4 um
    chain 1: end u_core/u_resampler/u_line_port/rdata[0]$_DFF_PN0_, boundary u_bsr/_242_/A1, spare spare_26_mux2 at 170.8 um from it, test_mode net net933 at 267.0 um
    chain 2: end u_core/u_resampler/u_line_port/rdata[26]$_DFF_PN0_, boundary u_bsr/_243_/A1, spare spare_17_mux2 at 175.0 um from it, test_mode net net929 at 28.8 um
    chain 3: end u_core/u_magnitude/u_tvg/rdata[8]$_DFF_PN0_, boundary u_bsr/_244_/A1, spare spare_10_mux2 at 215.1 um from it, test_mode net net929 at 138.1 um
    40922 nets held as 649766 fixed shapes
    net net8205 before: 2 pins, Metal2 2.1 um, Metal3 258.6 um, Metal4 135.0 um, Metal5 678.8 um, ...
    net net8205 after: 2 pins, Metal2 149.8 um, Metal3 339.1 um, Metal4 135.0 um, Metal5 678.8 um, ...
    net scan_out_gated_3 after: 2 pins, Metal2 159.2 um, Metal3 69.0 um, 2 vias Metal1-Metal2, 4 vias Metal2-Metal3
    14 nets routed, 4 of them new

Chain 3's end reaches its boundary cell through the existing buffer
``rebuffer8204`` (net ``net8205``), whose 1,000 um of Metal3 to Metal5 stay.
The fourteen nets are the four chain-end nets, the four new gated nets
(``scan_out_gated_0`` to ``_3``), the ``test_mode`` nets ``net929`` and
``net933``, and the tie-low nets of spare groups 10, 17, 18 and 26, which
lose the multiplexers' A1 and S. Against release 1.3 they gain 1,133 um of
Metal2 and 661 um of Metal3 and lose 1.5 um of Metal4 (the sums of the
report's before and after lines). The router's rule check, wiring check
(opens, dead ends, rings) and antenna check find nothing.

The frozen check, with ``layers`` the six layers that the change must not
touch::

    PASS  frozen       13 of 13 items passed
            pass base_layers: 0 changes
            pass placement: 0 changes
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
            pass layer/Via4: 0 changes
            pass layer/Metal5: 0 changes
            pass layer/TopVia1: 0 changes
            pass layer/TopMetal1: 0 changes
            pass layer/TopVia2: 0 changes
            pass layer/TopMetal2: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=14

A trial of the frozen check with every metal and via layer listed (on the
same layout, in the working tree) failed on Metal1, Via1, Metal2, Via2,
Metal3, Via3 and Metal4 with the new and removed vias and wires of the
change. The GDS comparison (``make eco-mask-diff``) finds Metal1 the same,
since the new Via1 enclosures lie inside the cells' pins::

    mask_diff: layer 10/0 differs, 278 polygons, 233.57 um2
    mask_diff: layer 10/22 differs, 13040 polygons, 7296.14 um2
    mask_diff: layer 19/0 differs, 26 polygons, 0.45 um2
    mask_diff: layer 29/0 differs, 55 polygons, 1.99 um2
    mask_diff: layer 30/0 differs, 117 polygons, 177.99 um2
    mask_diff: layer 30/22 differs, 4584 polygons, 2880.88 um2
    mask_diff: layer 49/0 differs, 4 polygons, 0.14 um2
    mask_diff: layer 50/0 differs, 3 polygons, 0.39 um2
    mask_diff: layer 50/22 differs, 979 polygons, 972.83 um2
    mask_diff: PASS

Fill was redone within 10 um of the changed shapes: 1,232 Metal2 fill
squares removed and 1,383 placed, 944 and 710 on Metal3, 327 and 184 on
Metal4, none on Metal1.

Sign-off of release 1.4
-----------------------

::

    PASS  lock         2 of 2 items passed
    PASS  slack        81 of 81 items passed
    PASS  equiv        6 of 6 items passed
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  bench        16 of 16 items passed
            note: the runs took 75 s in all; over 40 s makes gatesim and mutants slow
    PASS  frozen       13 of 13 items passed
    PASS  power        6 of 6 items passed
            pass total: 42.45 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  goals        9 of 9 items passed
            pass cells_added: 0 (at most 0)
            pass cells_removed: 0 (at most 0)
            pass cells_resized: 0 (at most 0)
            pass cells_moved: 0 (at most 0)
            pass nets_rerouted: 14 (at most 14)
            pass power_mw: 42.451 (at most 42.7)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cinnabar_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Before and after (release 1.3 from R019, release 1.4 from this run):

=====================================  ===============  ===============
figure                                 release 1.3      release 1.4
=====================================  ===============  ===============
power at full load, typical            43.21 mW         42.45 mW
pads                                   7.50 mW          6.75 mW
macros                                 11.38 mW         11.38 mW
sequential                             12.67 mW         12.67 mW
clock                                  6.10 mW          6.10 mW
combinational                          5.55 mW          5.55 mW
switching                              14.19 mW         13.55 mW
setup, func, mbist, bscan (slow)       +0.930 ns        +0.930 ns
setup, shift (slow)                    +3.870 ns        +3.870 ns
hold, every mode (fast)                +0.062 ns        +0.062 ns
DRC                                    pass             pass
LVS                                    26 of 26         26 of 26
static IR drop                         0.56%, 6.7 mV    0.56%, 6.7 mV
wire length                            2,533,078 um     2,534,847 um
=====================================  ===============  ===============

The pads take 0.76 mW less: ``scan_out[0]`` no longer toggles into the
board's 8 pF at full load, and the three other chain ends change little in
the window. Every other group is within 0.01 mW. In the shift mode the
sign-off's worst output hold is on ``scan_out[0]`` through its spare (6.941
ns slow, 2.719 ns fast) and the worst output setup is on ``line_clk`` (11.357
ns slow); the flow's timing of the change (``finish_scan_out.rpt``, at commit
f7b9c07 on the same layout) gives ``scan_out`` setup slack of 19.45 ns at the
slow corner and hold slack of 2.86 ns at the fast corner against the 10 ns
output budget.

Own checks and simulations of release 1.4
-----------------------------------------

The ``scan_out`` runs of the workload on the final netlists, with the check
patched into a copy of the bench::

    release 1.3 netlist (must fail):
    ERROR 9083447.543 ns: scan_out bit 3 seen as 4'b1000 in functional mode, expected 4'b0000
    ERROR 9855708.585 ns: scan_out bits 3,1 seen as 4'b1010 in functional mode, expected 4'b0000
    ERROR 9857979.617 ns: scan_out bits 3,2 seen as 4'b1100 in functional mode, expected 4'b0000
    ERROR 9909832.023 ns: scan_out bits 3,2,0 seen as 4'b1101 in functional mode, expected 4'b0000
    scan_out was not 0 at 305539 clk edges in functional mode
    scan_out_test: the scan_out check fails as expected
    release 1.4 netlist:
    scan_out_test: checked from 550 ns
    scan_out_test: PASS

The own checks on the release 1.4 views all pass: idle standard cells
2.431 mW, 9.8% of 24.740 mW (the macros and pads left out of the full-load
window fall from 19.67 to 18.83 mW, the ``scan_out`` pads), clock-path slew
0.288 ns at most at the slow corner in every mode, decap in 95.3% of the free
rows, TopMetal2 spacing clean, four-state reset clean, and scan chains of
1,070 and 1,071 flops, each shifted through its gated ``scan_out`` with
``test_mode`` at 1. The spare check lists the four given multiplexers::

    given: spare_10_mux2 sg13g2_mux2_1 A0=spare_10_low_gates A1=net8205 S=net929, driving X=scan_out_gated_3
    given: spare_17_mux2 sg13g2_mux2_1 A0=spare_17_low_gates A1=u_core\/u_resampler\/u_line_port\/rdata\[26\] S=net929, driving X=scan_out_gated_2
    given: spare_18_mux2 sg13g2_mux2_1 A0=spare_18_low_gates A1=u_core\/u_resampler\/ground\[1\] S=net929, driving X=scan_out_gated_0
    given: spare_26_mux2 sg13g2_mux2_1 A0=spare_26_low_gates A1=u_core\/u_resampler\/u_line_port\/rdata\[0\] S=net933, driving X=scan_out_gated_1
    check_spares: 4 cells given to an ECO from 4 groups, 0 floating inputs on them
    check_spares: 524 spare cells in 66 groups, 40354 other cells, farthest 133.1 um (limit 150), 0 beyond
    check_spares: spare area 9148 um2 of 651613 um2, 1.40% (allowed 1% to 2.5%), 0 untied inputs

Groups 10, 17, 18 and 26 still count as tied-off groups through their other
seven cells, and the farthest cell stays 133.1 um from a spare. The boundary
register simulations (277 records, 102 EXTEST patterns) pass without delays
and with the SDF of the slow and fast corners, memory BIST passes its 63 runs
without delays and its two runs with each corner's SDF, and every self-test
of these simulations and of the mask comparison fails on its bad input.

Release 1.4 records its own figures under ``cinnabar_eco1`` in
``runs/signoff.csv``; those of ``cinnabar`` are unchanged.

