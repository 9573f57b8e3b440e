R047 release 2.2 without the TopVia2 arrays, from a fresh clone
==============================================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 8f4eb08
with an empty build folder and the locked limits beside it, in one piece,
from 22:29 on 2026-12-28 to 00:01 on 2026-12-29 (1 h 32 min): the grade from
synthesis to GDS at 7.692 ns with the power-grid mend of commit a5b38c3,
the whole sign-off command on ``signoff/cinnabar_g130.toml`` with
``--release``, the grade's own checks (the new pad-ring check among them)
and final-netlist simulations at 7.692 ns, then the kit's extra DRC rules
on the whole die, ending with exit status 0. Release 1.6's sign-off (run
R048) started once this run's sign-off command had ended, and ran beside
its own checks and extra rules.

The DEF has SHA-256 ``c27e1c9d308c06cb...``, the same as the working tree's
in run R046; the netlist ``1f73c854...``, the GDS ``d5095901...``.

Verdict::

    SIGNOFF PASS cinnabar_g130: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_block_cycles=5572 synth_cells=27361 die_area_um2=5.6549e+06 core_area_um2=2.7797e+06
      cell_area_um2=6.3645e+05 wire_length_um=2.593e+06 power_mw=42.682 period_ns=7.692
      setup_slack_ns=0.43429 hold_slack_ns=0.051722 timed_endpoints=64979 exceptions=50
      excepted_endpoints=12144 max_delays_ns=177.69

Every check passes, record 20 of 20 against run R041's figures: routing 6,
LVS 26, DRC 3 (591 rules and density; 896 Pad.fR markers where a bond pad
meets its I/O cell noted and not counted; the extra rules left out, as at
any release of over 10,000 cells), IR drop VDD 0.406% (4.87 mV) and VSS
0.331% (3.97 mV), power 42.68 mW, coverage 99.3% of lines and 98.7% of
branches, mutants 26 of 30 and 14 of 20, RTL 7 (361 of 15,564 compare points
on 20,000 random cycles).

Own checks and final-netlist simulations at 7.692 ns, all passing::

    check_tm2_spacing: PASS
    check_pad_ring_drc: 38 deck runs ended on each cut, the extra rules among them
    check_pad_ring_drc: Pad.fR_M2: 0 counted, 496 the kit's cells' own, 0 at the cut
    check_pad_ring_drc: Pad.kR: 0 counted, 576 the kit's cells' own, 0 at the cut
    check_pad_ring_drc: TV2.a: 0 counted, 0 the kit's cells' own, 148 at the cut
    check_pad_ring_drc: PASS no marker in the pad ring but the kit's cells' own and the cut's
    check_spares: 544 spare cells in 68 groups, farthest 130.1 um, 1.49%: PASS
    check_decap: 95.2% of the free space: PASS
    check_clock_slew: PASS (12 times; worst 0.278 ns at slow)
    idle_power: idle 2.323 mW is 9.4% of full load 24.730 mW
    scan_shift: PASS, 4 chains of 1088 to 1089 flops
    fourstate_reset: PASS
    bist_netlist: PASS, 63 runs; 2 runs with slow and 2 with fast SDF
    bscan_netlist: PASS, 277 records (no delays, slow and fast SDF)
    scan_out_test: PASS
    g130-pad-map-check: PASS; the moved pad fails the comparison

The pad-ring check's two runner calls took 490 s (design cut) and 220 s
(the kit's cells alone) side by side, with four processes each.

Extra DRC rules (``make drc-extra-g130``): ``PASS drc 3 of 3``, 863 KLayout
rules and density, 0 violations.

CI dry run
----------

``env -u HOME CI=true bash .ci/run`` in a fresh clone of commit 8f4eb08,
beside this run and run R048: exit 0 in 21 min 41 s, the pad-ring check's
self-test among its steps. The same in a fresh clone of commit cd660cd (the
records and documents of runs R046 to R048 on top), on a quiet machine:
exit 0 in 12 min 15 s.

Hand-off
--------

``make handoff-g130`` in the same clone then wrote every hand-off view
(GDS, the judged file byte for byte, LEF, CDL, netlist, LVS netlist,
Liberty and SPEF of each corner, SDC of each mode, pad map and BSDL) in
``build/cinnabar_g130/handoff``, with the pad map equal to release 1.5's.
