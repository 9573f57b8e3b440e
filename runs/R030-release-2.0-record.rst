R030 release 2.0, the 130 MHz grade, from a fresh clone
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 060e61a
with an empty build folder and the locked limits beside it, in one piece
(2 hours 34 minutes, no target failed): the grade from synthesis to GDS (12 minutes,
of which 9 the metal fill), the whole sign-off command on
``signoff/cinnabar_g130.toml`` with ``--record`` (54 minutes), the grade's
own checks and final-netlist simulations at 7.692 ns (23 minutes, two at a
time) and the kit's extra DRC rules (67 minutes on one core). Beside it ran the
rebuild of releases 1.3 to 1.5 (run R032) and, later, the CI dry run.

The grade's DEF (SHA-256 ``e122ace4050af1b6...``) is the one that the main
checkout built at the same commit (run R029, layout g), and the picture in
``doc/layout_g130.png`` is drawn from it.

Verdict::

    SIGNOFF PASS cinnabar_g130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_block_cycles=5572 synth_cells=27402 die_area_um2=5.6882e+06 core_area_um2=2.8004e+06
      cell_area_um2=6.3357e+05 wire_length_um=2.5648e+06 power_mw=42.812 period_ns=7.692
      setup_slack_ns=0.60159 hold_slack_ns=0.060772 timed_endpoints=64959 exceptions=50

Every check passes: lock, design, bench (16 items, all ten runs, ``overrun``
at 8.474 ns), coverage, mutants (26 of 30 and 14 of 20), gatesim (20),
size, equiv (6), rtl (7), structure, crossings (23), placement, macros (19),
grid (11), routing (6; no open, short or rule violation, nothing above
Metal5), antenna, power (42.81 mW at the typical corner on the workload at
7.692 ns), IR drop (VDD 0.299%, VSS 0.282%, at most 1.6%), DRC, LVS (26),
corners (18), parasitics, slack (81), clocks (53), electrical (37), sdc
(41), constrained (33), exceptions, goals (3: block at most 6,000 cycles,
die at most 5,730,000 um2, power at most 48.0 mW). The record check wrote
18 figures to ``runs/signoff.csv``.

Slack per mode and corner
-------------------------

``python3 scripts/slack_groups.py`` on this run's sign-off folder and on
release 1.5's release run R028 (``build/signoff/cinnabar_eco2``), in ns;
mbist and bscan equal func in every row::

    mode   corner           check         2.0 (R030)     1.5 (R028)
    func   slow_1p08V_125C  setup             +0.602         +0.660
    func   slow_1p08V_125C  hold              +0.212         +0.215
    func   slow_1p08V_125C  recovery          +0.961         +3.301
    func   slow_1p08V_125C  removal           +0.316         +0.526
    func   typ_1p20V_25C    setup             +1.528         +2.043
    func   typ_1p20V_25C    hold              +0.125         +0.125
    func   fast_1p32V_m40C  setup             +2.029         +2.459
    func   fast_1p32V_m40C  hold              +0.061         +0.062
    func   fast_1p32V_m40C  removal           +0.144         +0.232
    shift  slow_1p08V_125C  setup             +4.726         +5.621
    shift  slow_1p08V_125C  hold              +0.212         +0.215
    shift  slow_1p08V_125C  recovery          +1.429         +2.935
    shift  fast_1p32V_m40C  setup             +6.071         +6.869
    shift  fast_1p32V_m40C  hold              +0.061         +0.062

Release 1.5's figures are at 8.474 ns in func, mbist and bscan; shift runs
at 40 ns in both.

Worst setup slack per path group
--------------------------------

func at ``slow_1p08V_125C``, same script and runs::

    group                             2.0 (R030)     1.5 (R028)  endpoint in 2.0
    staging read (512x32)                 +1.016         +0.930  u_stage_port/rdata[20]
    replica read (512x64)                 +0.984         +1.136  u_replica/rdata[30]
    line-memory read (512x64)             +1.039         +1.247  u_line_port/rdata[63]
    twiddle read (256x32)                 +2.309         +1.348  u_twiddle/rdata[31]
    bank read (256x32)                    +2.216         +2.090  u_bank0/rdata[1]
    gain read (256x16)                    +2.284         +2.152  u_tvg/rdata[8]
    into the SRAMs                        +2.867         +3.159  u_stage_stbd/u_macro/A_MEN
    multipliers                           +0.767         +1.212  u_multiplier_low/imag_real_low[23]
    butterfly add and saturation          +0.602         +1.335  u_butterfly/pass_multiply[4]
    read crossbar                         +1.357         +1.601  u_read_crossbar/replica_select
    bank ports and write crossbar         +0.882         +1.386  u_bank_ports/bank_we[3]
    engine sequencer and addresses        +0.716         +1.327  u_bank2/u_collar/expected_even_first
    block timers                          +1.199         +0.660  g_side[1].timer_2[14]
    registers and host                    +1.110         +1.561  u_regs/reply_data[20]
    tracker (altitude loop)               +1.024         +1.530  u_tracker/detection[0][7]
    resampler                             +0.900         +1.189  u_resampler/trial_slant[6]
    magnitude                             +0.906         +1.384  u_magnitude/product_high[23]
    sample input                          +0.958         +1.538  u_stage_port/u_collar/expected_odd_first
    line output                           +1.357         +1.604  u_line_out/phase
    everything else                       +1.125         +1.617  irq

The SRAM reads gain on release 1.5 at a shorter period, since each macro
now clocks ahead of its read register; the logic paths lose about the
0.78 ns by which the period falls, less what placement and sizing won back.
The worst path, from the sequencer's ``halve`` into the butterfly's
``pass_multiply[4]`` (``build/signoff/cinnabar_g130/timing/func/slow_1p08V_125C/setup.rpt``)::

     2.3524 ^ u_core/u_engine/u_sequencer/halve$_DFFE_PN0P_/CLK (sg13g2_sdfrbp_1)
     2.7362 v u_core/u_engine/u_sequencer/halve$_DFFE_PN0P_/Q
     ... 29 cells of the butterfly's pre-add, saturation and select ...
     8.0664 v _41833_/Y (sg13g2_nand2_2), 174 fF, 0.74 ns
     8.5829 v u_core/u_engine/u_butterfly/pass_multiply[4]$_DFF_PN0_/D
     9.7058 ^ u_core/u_engine/u_butterfly/pass_multiply[4]$_DFF_PN0_/CLK
              -0.2500 uncertainty, +0.1021 reconvergence, -0.3735 setup
     0.6016   slack (MET)

Own checks and final-netlist simulations
----------------------------------------

All at 7.692 ns with the grade's constraints (``make g130-own-checks
g130-final-simulations``)::

    utilization: 52.0% of a 1672.3 x 1674.5 um core (cells 572262 um2, macros 885317 um2), target 52%
    check_spares: 528 spare cells in 66 groups, 37715 other cells, farthest 132.0 um (limit 150), 0 beyond
    check_spares: spare area 9221 um2 of 633574 um2, 1.46% (allowed 1% to 2.5%), 0 untied inputs
    check_decap: 81656 decap cells, 997258 um2, 95.4% of the free space (at least 50%), fill 47969 um2
    check_tm2_spacing: 135 TopMetal2 shapes, 100 parts wider than 5 um, 0 violations of 5 um over a run of more than 50 um
    check_clock_slew: PASS in all 12 modes and corners, worst 0.314 ns (func, slow) against 0.35 ns
    idle_power: idle 2.446 mW is 9.8% of full load 24.870 mW (at most 15%)
    idle_power: idle 2.446 mW against a bound of 3 mW
    FOURSTATE PASS no control output X from cycle 100 to 500
    scan_shift: PASS, 4 chains of 1087 to 1088 flops
    scan_out_test: PASS (workload at 7.692 ns, test_mode and scan_en at 0)
    bist_netlist: PASS, 63 runs (no delays); PASS, 2 runs with the slow SDF; PASS, 2 runs with the fast SDF
    bscan_netlist: PASS, 277 records, without delays and with the slow and fast SDF
    bist-selftest, bscan-selftest: every bad input failed

The four-state check runs the locked four-state harness, whose clock is its
own (8.474 ns, zero delay); it is the one own check not at 7.692 ns.

Power by unit at full load, sign-off figure (``build/own_g130/power_breakdown.txt``), mW::

    unit                               sequential    clock  combinational   macro    pad   total
    engine, other (SRAMs of the engine)     1.270    0.025          0.040  10.823  0.000  12.158
    engine, butterfly                       4.598    0.000          3.395   0.000  0.000   7.993
    pads                                    0.000    0.000          0.000   0.000  7.465   7.465
    clock tree and root gates               0.000    5.707          0.000   0.000  0.000   5.707
    resampler and line memories             1.034    0.052          0.587   0.008  0.000   1.680
    engine, bank ports                      1.276    0.000          0.347   0.000  0.000   1.624
    engine, sequencer                       1.582    0.000          0.037   0.000  0.000   1.619
    engine, read crossbar                   1.094    0.008          0.148   0.000  0.000   1.250
    spares, ties and other                  0.671    0.000          0.403   0.000  0.000   1.075
    sample input                            0.502    0.025          0.064   0.177  0.000   0.769
    (8 smaller units)                       1.206    0.026          0.239   0.000  0.000   1.472
    total                                  13.235    5.842          5.263  11.008  7.465  42.812

Extra DRC rules
---------------

``signoff run`` on a copy of the configuration with the extra rules on
(``--only drc --out build/signoff/drc-extra-g130``): PASS, 863 KLayout
rules and density (run R031 gives the
lines).
