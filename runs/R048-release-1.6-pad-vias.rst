R048 release 1.6 without the TopVia2 arrays, from a fresh clone
==============================================================

``make signoff-g118 SIGNOFF_FLAGS=--release`` in a fresh clone of commit
8f4eb08 with an empty build folder and the locked limits beside it, in one
piece, from 23:34 on 2026-12-28 to 01:07 on 2026-12-29 (1 h 33 min): the
grade from synthesis to GDS at 8.474 ns with the power-grid mend of commit
a5b38c3, the whole sign-off command on ``signoff/cinnabar.toml`` with
``--release``, the grade's own checks (the pad-ring check among them) and
final-netlist simulations at 8.474 ns, then the kit's extra DRC rules on
the whole die, ending with exit status 0. Its sign-off command
started after run R047's had ended; its first hour ran beside run R047's own
checks and extra rules and a CI dry run.

The DEF has SHA-256 ``e23f0ff48dedceaf...``, the same as the working tree's
in run R046; the netlist ``fa9d1ec7...`` (run R044's), the GDS
``47f7f1c5...``.

Verdict::

    SIGNOFF PASS cinnabar: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_block_cycles=5573 synth_cells=27331 die_area_um2=5.6549e+06 core_area_um2=2.7797e+06
      cell_area_um2=6.4276e+05 wire_length_um=2.5799e+06 power_mw=42.078 period_ns=8.474
      setup_slack_ns=1.1099 hold_slack_ns=0.059972 timed_endpoints=64933 exceptions=50
      excepted_endpoints=12100 max_delays_ns=178.47

Every check passes, record 20 of 20 against run R044's figures: routing 6,
LVS 26, DRC 3 (the extra rules left out, as at any release of over 10,000
cells), IR drop VDD 0.429% (5.15 mV) and VSS 0.290% (3.48 mV), power
42.08 mW, coverage 99.3% of lines and 98.7% of branches, mutants 2 of 2.

Own checks and final-netlist simulations at 8.474 ns, all passing::

    check_tm2_spacing: PASS
    check_pad_ring_drc: 38 deck runs ended on each cut, the extra rules among them
    check_pad_ring_drc: PASS no marker in the pad ring but the kit's cells' own and the cut's
    check_spares: 1.48% of cell area, 0 untied inputs: PASS
    check_decap: 95.3% of the free space: PASS
    check_clock_slew: PASS (12 times; worst 0.329 ns slow, 0.278 typical, 0.238 fast)
    idle_power: idle 2.477 mW is 10.1% of full load 24.470 mW
    scan_shift: PASS, 4 chains of 1088 to 1089 flops
    fourstate_reset: PASS
    bist_netlist: PASS, 63 runs; 2 runs with slow and 2 with fast SDF
    bscan_netlist: PASS, 277 records (no delays, slow and fast SDF)
    scan_out_test: PASS
    g130-pad-map-check: PASS; the moved pad fails the comparison

The pad-ring check's two runner calls took 448 s (design cut) and 228 s
(the kit's cells alone) side by side, with four processes each.

Extra DRC rules (``make drc-extra-g118``): ``PASS drc 3 of 3``, 863 KLayout
rules and density, 0 violations.

Hand-off
--------

``make handoff-g118`` in the same clone then wrote every hand-off view
(GDS, the judged file byte for byte, LEF, CDL, netlist, LVS netlist,
Liberty and SPEF of each corner, SDC of each mode, pad map and BSDL) in
``build/cinnabar_g118/handoff``, with the pad map equal to release 1.5's.
