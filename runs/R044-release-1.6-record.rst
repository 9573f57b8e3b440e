R044 release 1.6, the mended 118 MHz grade, from a fresh clone
==============================================================

``make signoff-g118 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
76b4437 with an empty build folder and the locked limits beside it, in one
piece, from 10:58 to 13:36 on 2026-12-28 (2 h 38 min): the grade from
synthesis to GDS at 8.474 ns, the whole sign-off command on
``signoff/cinnabar.toml`` with ``--record``, the grade's own checks and
final-netlist simulations at 8.474 ns, then the kit's extra DRC rules
(3,914 s), ending with exit status 0.

The DEF has SHA-256 ``5f4df0165c19f65a...``, the same as the working
tree's layout of run R043 after the antenna diodes, and is drawn in
``doc/layout.png`` (``make g118-layout-picture``). The netlist is
``fa9d1ec7092987d1...``, the GDS ``0e11e60291af6c35...`` (a GDS carries
its date in its header, so its hash differs from build to build).

Verdict::

    SIGNOFF PASS cinnabar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_block_cycles=5573 synth_cells=27331 die_area_um2=5.6549e+06 core_area_um2=2.7797e+06
      cell_area_um2=6.4276e+05 wire_length_um=2.5799e+06 power_mw=42.078 period_ns=8.474
      setup_slack_ns=1.1099 hold_slack_ns=0.059972 timed_endpoints=64933 exceptions=50
      excepted_endpoints=12100 max_delays_ns=178.47

Every check passes: lock, design (14), bench (16, every run at 8.474 ns),
coverage (99.4% of lines, 98.8% of branches), mutants (26 of 30 and 14 of
20, the release's draw and survivors), gatesim (20), size (27,331 cells),
equiv (6), rtl (7), structure (412 listed latches, the lockup latches),
crossings (23), placement, macros (19), grid (11), routing (6: 0 of 39,398
nets open, no short, no rule violation, nothing above Metal5), antenna (0
nets), power (42.08 mW at the typical corner on the workload at 8.474 ns:
SRAMs 11.38, pads 6.75, clock tree 5.96 mW), IR drop (VDD 0.435%, VSS
0.290%), DRC (3), LVS (26), corners (18), parasitics, slack (81), clocks
(53), electrical (37), sdc (41), constrained (33), exceptions, goals (3:
block 5,573 cycles of at most 6,000, die 5,654,884 um2 of at most
5,730,000, power 42.08 mW of at most 48.0). The record check wrote 18
figures to ``runs/signoff.csv`` in place of release 1.3's, which commit
8c8d06a carries.

Slack per mode and corner
-------------------------

``python3 scripts/slack_groups.py build/signoff/cinnabar`` in the clone;
mbist and bscan equal func in every row::

    mode   corner           check     1.6 (R044)
    func   slow_1p08V_125C  setup         +1.110
    func   slow_1p08V_125C  hold          +0.251
    func   slow_1p08V_125C  recovery      +3.364
    func   slow_1p08V_125C  removal       +0.423
    func   typ_1p20V_25C    setup         +1.911
    func   typ_1p20V_25C    hold          +0.122
    func   fast_1p32V_m40C  setup         +2.408
    func   fast_1p32V_m40C  hold          +0.060
    func   fast_1p32V_m40C  removal       +0.150
    shift  slow_1p08V_125C  setup         +6.068
    shift  slow_1p08V_125C  recovery      +3.560
    shift  fast_1p32V_m40C  setup         +7.067

The worst setup path, in every mode but shift, runs from lockup latch
``scan_lockup_0_23`` to the ``SCD`` pin of the butterfly's
``result_low[13]``; the worst hold, at fast, is the line memory's BIST
write enable into its macro's ``A_BIST_WEN``.

Own checks and final-netlist simulations
----------------------------------------

Excerpts of the log::

    check_tm2_spacing: 135 TopMetal2 shapes, 100 parts wider than 5 um, 0 violations of 5 um over a run of more than 50 um
    check_spares: 544 spare cells in 68 groups, 38752 other cells, farthest 127.8 um (limit 150), 0 beyond
    check_spares: spare area 9500 um2 of 642762 um2, 1.48% (allowed 1% to 2.5%), 0 untied inputs
    check_decap: 79261 decap cells, 967874 um2, 95.3% of the free space (at least 50%), fill 47521 um2
    check_clock_slew: PASS (12 times: four modes, three corners; worst 0.329 ns at slow, 0.278 typical, 0.238 fast)
    FOURSTATE PASS no control output X from cycle 100 to 500
    idle_power: idle 2.477 mW is 10.1% of full load 24.470 mW (at most 15%)
    scan_shift: PASS, 4 chains of 1088 to 1089 flops
    utilization: 52.3% of a 1667.5 x 1667.0 um core (cells 567285 um2, macros 885317 um2), target 52%
    check_floorplan: PASS
    g130-pad-map-check: PASS
    g130-pad-map-selftest: the moved pad failed the comparison, as expected
    bist_netlist: PASS, 63 runs, 3.6 min
    bist_netlist: PASS, 2 runs, 0.6 min      (slow SDF)
    bist_netlist: PASS, 2 runs, 0.5 min      (fast SDF)
    bscan_netlist: PASS, 277 records of IR capture, IDCODE, 6 instructions, SAMPLE, PRELOAD, 102 EXTEST patterns and the return to the core   (three times: no delays, slow and fast SDF)
    bscan-selftest: every bad input failed
    bist-selftest: bist_sdf_short_period: fail, as expected
    scan_out_test: PASS   (workload at 8.474 ns)

The pad-map targets carry the grade flow's names (``g130-``), which
``make g118-...`` calls with the 118 MHz grade's variables.

The kit's extra DRC rules
-------------------------

``signoff run`` on a copy of the configuration with ``extra_rules = true``,
``--only drc``, on the same GDS::

    PASS  drc          3 of 3 items passed, 3914 s
            note: not counted: 896 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    deck: ran 863 KLayout rules, density
