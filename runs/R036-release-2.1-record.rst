R036 release 2.1, the 130 MHz grade on release 1.5's die, from a fresh clone
============================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 3e50cb0
with an empty build folder and the locked limits beside it, in one piece,
started at 14:16: the grade from synthesis to GDS, the whole sign-off
command on ``signoff/cinnabar_g130.toml`` with ``--record`` (SIGNOFF PASS
at 15:10), the grade's own checks and final-netlist simulations at
7.692 ns, then the kit's extra DRC rules. The release run R037 ran in the
same clone beside the extra DRC rules, from 15:26.

The DEF (SHA-256 ``ce6c9bda10785949...``) is the one that the main
checkout built at the same commit, and the picture in
``doc/layout_g130.png`` is drawn from it. The GDS is ``fa448279611d7f52...``.

Verdict::

    SIGNOFF PASS cinnabar_g130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_block_cycles=5572 synth_cells=27402 die_area_um2=5.6549e+06 core_area_um2=2.7797e+06
      cell_area_um2=6.3344e+05 wire_length_um=2.5575e+06 power_mw=41.996 period_ns=7.692
      setup_slack_ns=0.47528 hold_slack_ns=0.06281 timed_endpoints=64983 exceptions=50

Every check passes: lock, design, bench (16 items, all ten runs, ``overrun``
at 8.474 ns), coverage (99.5% of lines, 98.9% of branches), mutants (26 of
30 and 14 of 20), gatesim (20), size, equiv (6), rtl (7), structure,
crossings (23), placement, macros (19), grid (11), routing (6: 0 of 38,629
nets open, no short, no rule violation), antenna, power (42.00 mW at the
typical corner on the workload at 7.692 ns), IR drop (VDD 0.321%, VSS
0.263%), DRC (591 rules and density), LVS (26), corners (18), parasitics,
slack (81), clocks (53), electrical (37), sdc (41), constrained (33),
exceptions, goals (3: block 5,572 cycles of at most 6,000, die
5,654,884 um2 of at most 5,730,000, power 41.99 mW of at most 48.0). The
record check wrote 18 figures to ``runs/signoff.csv``.

Slack per mode and corner
-------------------------

``python3 scripts/slack_groups.py`` on this run's sign-off folder and on
release 2.0's R030; release 1.5's column is run R028's as run R030's record
gives it. mbist and bscan equal func in every row::

    mode   corner           check     2.1 (R036)   2.0 (R030)   1.5 (R028)
    func   slow_1p08V_125C  setup         +0.475       +0.602       +0.660
    func   slow_1p08V_125C  hold          +0.213       +0.212       +0.215
    func   slow_1p08V_125C  recovery      +2.258       +0.961       +3.301
    func   slow_1p08V_125C  removal       +0.412       +0.316       +0.526
    func   typ_1p20V_25C    setup         +1.349       +1.528       +2.043
    func   typ_1p20V_25C    hold          +0.130       +0.125       +0.125
    func   fast_1p32V_m40C  setup         +1.849       +2.029       +2.459
    func   fast_1p32V_m40C  hold          +0.063       +0.061       +0.062
    func   fast_1p32V_m40C  removal       +0.120       +0.144       +0.232
    shift  slow_1p08V_125C  setup         +4.960       +4.726       +5.621
    shift  slow_1p08V_125C  hold          +0.213       +0.212       +0.215
    shift  slow_1p08V_125C  recovery      +2.102       +1.429       +2.935
    shift  fast_1p32V_m40C  setup         +6.119       +6.071       +6.869
    shift  fast_1p32V_m40C  hold          +0.063       +0.061       +0.062

Release 1.5's figures are at 8.474 ns in func, mbist and bscan; shift runs
at 40 ns in all three.

Worst setup slack per path group
--------------------------------

func at ``slow_1p08V_125C``, same script::

    group                             2.1 (R036)   2.0 (R030)   1.5 (R028)   endpoint in 2.1
    staging read (512x32)                 +1.039       +1.016       +0.930   u_stage_port/rdata[11]
    replica read (512x64)                 +0.989       +0.984       +1.136   u_replica/rdata[43]
    line-memory read (512x64)             +1.024       +1.039       +1.247   u_line_stbd/rdata[18]
    twiddle read (256x32)                 +2.330       +2.309       +1.348   u_twiddle/rdata[11]
    bank read (256x32)                    +2.268       +2.216       +2.090   u_bank2/rdata[1]
    gain read (256x16)                    +2.295       +2.284       +2.152   u_tvg/rdata[11]
    into the SRAMs                        +2.654       +2.867       +3.159   u_stage_stbd/u_macro/A_MEN
    multipliers                           +0.667       +0.767       +1.212   real_imag_low[23]
    butterfly add and saturation          +0.566       +0.602       +1.335   result_high[3]/SCD
    read crossbar                         +1.404       +1.357       +1.601   operand_high[17]/SCD
    bank ports and write crossbar         +0.475       +0.882       +1.386   staged[5]/SCD
    engine sequencer and addresses        +0.587       +0.716       +1.327   twiddle_addr[6]/SCD
    block timers                          +1.250       +1.199       +0.660   timer_2[13]/SCD
    registers and host                    +1.313       +1.110       +1.561   older_valid[1][0]/SCD
    tracker (altitude loop)               +1.302       +1.024       +1.530   detection[0][6]/SCD
    resampler                             +0.710       +0.900       +1.189   slant[5]
    magnitude                             +0.958       +0.906       +1.384   abs_real[1]/SCD
    sample input                          +1.219       +0.958       +1.538   ping_count[9]/SCD
    line output                           +0.710       +1.357       +1.604   line_clk/SCD
    everything else                       +0.943       +1.125       +1.617   u_cg_engine/u_cell/GATE

The worst path is a scan path that func times at the half cycle: a
negative-level lockup latch on the BIST clock, open from the falling edge,
into the next chain segment's first flop on the engine clock
(``build/signoff/cinnabar_g130/timing/func/slow_1p08V_125C/setup.rpt``)::

     3.8460 v clk (fall edge)
     5.4010 v clock_pad_clk8119/X (sg13g2_buf_16)
     6.2475 v u_core/u_cg_bist/u_cell/GCLK (sg13g2_slgcp_1)
     6.4458 v clkbuf_0__00490_/X (sg13g2_buf_16)
     6.7638 v clkbuf_0__00490__middle/X (sg13g2_buf_16)
     6.9290 v clkbuf_0__00490__repeater/X (sg13g2_buf_16)
     7.6803 v scan_lockup_0_41/GATE_N (sg13g2_dllrq_1)
     8.3417 ^ scan_lockup_0_41/Q, 57.7 fF, 0.37 ns
     8.3533 ^ u_core/u_engine/u_bank_ports/staged[5]$_DFF_PN0_/SCD
     9.4798 ^ .../CLK; -0.2500 uncertainty, +0.0323 reconvergence, -0.4335 setup
     0.4753   slack (MET)

The two repeaters that the ECO stage put into the BIST clock's root net
(run R035) stand 0.48 ns between the root buffer's output and the far
half's branch buffers; the lockup latches on that half launch later, and
the groups ending on the engine's scan inputs lose slack to them. The functional paths keep their places: the
worst is the second multiplier's ``real_imag_low[23]`` at +0.667 ns (33
cells of logic depth, no cell driving beyond its size; run R034), and
R030's worst path into ``pass_multiply[4]`` is at +0.871 ns.

Own checks and final-netlist simulations
----------------------------------------

All at 7.692 ns with the grade's constraints (``make g130-own-checks
g130-final-simulations``)::

    utilization: 52.4% of a 1667.5 x 1667.0 um core (cells 572469 um2, macros 885317 um2), target 52%
    check_spares: 552 spare cells in 69 groups, 37989 other cells, farthest 129.0 um (limit 150), 0 beyond
    check_spares: spare area 9640 um2 of 633443 um2, 1.52% (allowed 1% to 2.5%), 0 untied inputs
    check_decap: 80065 decap cells, 976474 um2, 95.3% of the free space (at least 50%), fill 48239 um2
    check_tm2_spacing: 135 TopMetal2 shapes, 100 parts wider than 5 um, 0 violations of 5 um over a run of more than 50 um
    check_clock_slew: PASS in all 12 modes and corners, worst 0.3496 ns (u_cg_resampler clock pin, slow) against 0.35 ns
    idle_power: idle 2.161 mW is 9.0% of full load 24.000 mW (at most 15%)
    idle_power: idle 2.161 mW against a bound of 3 mW
    FOURSTATE PASS no control output X from cycle 100 to 500
    scan_shift: PASS, 4 chains of 1087 to 1088 flops (435 lockup latches)
    scan_out_test: PASS (workload at 7.692 ns, test_mode and scan_en at 0)
    bist_netlist: PASS, 63 runs (no delays); PASS, 2 runs with the slow and 2 with the fast SDF
    bscan_netlist: PASS, 277 records, without delays and with the slow and fast SDF
    g130-pad-map-check: PASS
    g130-pad-map-selftest: the moved pad failed the comparison, as expected
    bist-selftest, bscan-selftest: every bad input failed

The worst clock pin, ``u_cg_resampler``'s, sits on the clock pad buffer's
net, which the ECO stage keeps as placed; it has 0.4 ps of margin (0.3486 ns
in run R035, 0.314 ns being release 2.0's worst pin). The four-state check
runs the locked harness at its own 8.474 ns clock.

Power by unit at full load, sign-off figure (``build/own_g130/power_breakdown.txt``), mW::

    unit                                    2.1 (R036)   2.0 (R030)
    engine, other (SRAMs of the engine)         12.166       12.158
    engine, butterfly                            7.914        7.993
    pads                                         7.467        7.465
    clock tree and root gates                    5.017        5.707
    resampler and line memories                  1.706        1.680
    engine, bank ports                           1.627        1.624
    engine, sequencer                            1.623        1.619
    engine, read crossbar                        1.221        1.250
    spares, ties and other                       1.026        1.075
    sample input                                 0.766        0.769
    (8 smaller units)                            1.465        1.472
    total                                       41.996       42.812

Release 1.5's total is 42.59 mW (run R027); its split by unit was not
written by its runs and was not made again here.

Before and after
----------------

::

    figure                          2.1 (R036)                     2.0 (R030)                     1.5 (R027, R028)
    die                             2,378 um, 5,654,884 um2        2,385 um, 5,688,225 um2        2,378 um, 5,654,884 um2
    core                            1,667.52 x 1,666.98 um         1,672.32 x 1,674.54 um         release 1.3's
    pad map against release 1.5's   equal (names, order, places)   same pads, places up to 7 um off   -
    cells (synthesis; placed)       27,402; 38,541                 27,402; 38,243                 27,293; -
    cell area                       633,443 um2                    633,574 um2                    663,098 um2
    utilization, placed             52.4%                          52.0%                          52.1% at release 1.3's placement
    scan chains                     1,087 to 1,088, 435 latches    1,087 to 1,088, 429 latches    1,087 to 1,088
    static IR drop, VDD and VSS     0.321%, 0.263%                 0.299%, 0.282%                 0.561%, 0.336%
    power, full load, typical       42.00 mW                       42.81 mW                       42.59 mW
    idle standard-cell power        2.161 mW, 9.0%                 2.446 mW, 9.8%                 2.534 mW, 10.2%
    worst clock pin, slow           0.3496 ns                      0.314 ns                       -
    DRC, LVS, extra rules           pass, 26 of 26, pass           pass, 26 of 26, pass           pass, 26 of 26, pass

Release 1.5's placed cell count and clock figure are not in its records.

Extra DRC rules
---------------

``make drc-extra-g130`` (``signoff run`` on a copy of the configuration
with the extra rules on, ``--only drc --out build/signoff/drc-extra-g130``):
PASS, 863 KLayout rules and density, 0 shapes missing, 0 cells differing
(38 minutes, beside the release run). ``make signoff`` ended at 15:56 with
exit status 0, 1 hour 40 minutes after it started.
