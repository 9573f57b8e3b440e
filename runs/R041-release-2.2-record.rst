R041 release 2.2, the mended 130 MHz grade, from a fresh clone
==============================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 0ef6ed8
with an empty build folder and the locked limits beside it, in one piece,
started at 04:16: the grade from synthesis to GDS, the whole sign-off
command on ``signoff/cinnabar_g130.toml`` with ``--record`` (SIGNOFF PASS
at 05:22), the grade's own checks and final-netlist simulations at
7.692 ns (05:51), then the kit's extra DRC rules, which passed (863
KLayout rules and density, 65 minutes), ending with exit status 0 at 06:54.
The first 40 minutes ran
beside the extra DRC rules of run R040. The release run R042 ran in the
same clone beside the own checks and the extra DRC rules, from 05:24.

The DEF (SHA-256 ``13eefafcb594c8db...``) is run R040's, built at commit
b0e5cf2 and drawn in ``doc/layout_g130.png``; commit 0ef6ed8 changed only
two final-netlist check scripts. The GDS is ``ca1b1f41ee445392...``; its
hash differs from R040's by the date that the GDS header carries.

Verdict::

    SIGNOFF PASS cinnabar_g130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_block_cycles=5572 synth_cells=27361 die_area_um2=5.6549e+06 core_area_um2=2.7797e+06
      cell_area_um2=6.3645e+05 wire_length_um=2.5930e+06 power_mw=42.682 period_ns=7.692
      setup_slack_ns=0.434295 hold_slack_ns=0.051722 timed_endpoints=64979 exceptions=50

Every check passes: lock, design, bench (16 items, ``overrun`` at
8.474 ns), coverage (99.4% of lines, 98.8% of branches), mutants (26 of 30
and 14 of 20, the release's draw and survivors), gatesim (20), size, equiv
(6), rtl (7), structure, crossings (23), placement, macros (19), grid (11),
routing (6: 0 of 38,457 nets open, no short, no rule violation, nothing
above Metal5), antenna, power (42.68 mW at the typical corner on the
workload at 7.692 ns), IR drop (VDD 0.410%, VSS 0.331%), DRC (3), LVS (26),
corners (18), parasitics, slack (81), clocks (53), electrical (37), sdc
(41), constrained (33), exceptions, goals (3: block 5,572 cycles of at most
6,000, die 5,654,884 um2 of at most 5,730,000, power 42.68 mW of at most
48.0). The record check wrote 18 figures to ``runs/signoff.csv``, the same
as run R040's.

Slack per mode and corner
-------------------------

``python3 scripts/slack_groups.py`` on this run's sign-off folder; release
2.1's column is run R036's record. mbist and bscan equal func in every
row::

    mode   corner           check     2.2 (R041)   2.1 (R036)
    func   slow_1p08V_125C  setup         +0.434       +0.475
    func   slow_1p08V_125C  hold          +0.231       +0.213
    func   slow_1p08V_125C  recovery      +2.124       +2.258
    func   slow_1p08V_125C  removal       +0.625       +0.412
    func   typ_1p20V_25C    setup         +1.554       +1.349
    func   typ_1p20V_25C    hold          +0.104       +0.130
    func   fast_1p32V_m40C  setup         +2.045       +1.849
    func   fast_1p32V_m40C  hold          +0.052       +0.063
    func   fast_1p32V_m40C  removal       +0.248       +0.120
    shift  slow_1p08V_125C  setup         +5.178       +4.960
    shift  slow_1p08V_125C  hold          +0.231       +0.213
    shift  slow_1p08V_125C  recovery      +2.036       +2.102
    shift  fast_1p32V_m40C  setup         +6.246       +6.119
    shift  fast_1p32V_m40C  hold          +0.052       +0.063

Worst setup slack per path group
--------------------------------

func at ``slow_1p08V_125C``, same script::

    group                             2.2 (R041)   2.1 (R036)   endpoint in 2.2
    staging read (512x32)                 +1.016       +1.039   u_stage_stbd/rdata[9]
    replica read (512x64)                 +1.069       +0.989   u_replica/rdata[56]
    line-memory read (512x64)             +1.028       +1.024   u_line_port/rdata[9]
    twiddle read (256x32)                 +2.392       +2.330   u_twiddle/rdata[26]
    bank read (256x32)                    +2.239       +2.268   u_bank2/rdata[0]
    gain read (256x16)                    +2.286       +2.295   u_tvg/rdata[10]
    into the SRAMs                        +3.192       +2.654   u_stage_stbd/u_macro/A_ADDR[6]
    multipliers                           +0.434       +0.667   u_multiplier/imag_real_high[22]
    butterfly add and saturation          +0.800       +0.566   pass_multiply[2]
    read crossbar                         +1.338       +1.404   replica_low[7]/SCD
    bank ports and write crossbar         +1.226       +0.475   bank_addr[23]/SCD
    engine sequencer and addresses        +1.137       +0.587   u_bank1/u_collar/bist_mode/SCD
    block timers                          +1.411       +1.250   timer_2[14]/SCD
    registers and host                    +1.270       +1.313   reply_data[16]/SCD
    tracker (altitude loop)               +1.185       +1.302   difference[14]
    resampler                             +0.954       +0.710   trial_residual[16]
    magnitude                             +0.779       +0.958   product_low[23]
    sample input                          +1.231       +1.219   expected_odd_second/SCD
    line output                           +1.359       +0.710   phase/SCD
    everything else                       +1.133       +0.943   irq

The worst path is now functional, in the first multiplier, from
``multiplier_data[1]`` through four of the placer's rebuffering cells
(``sg13g2_buf_1`` and ``sg13g2_inv_1`` driving 27 to 32 fF at 0.17 to
0.22 ns) and 26 cells of partial products and adder
(``build/signoff/cinnabar_g130/timing/func/slow_1p08V_125C/setup.rpt``)::

     2.5213 ^ u_core/u_engine/u_butterfly/multiplier_data[1]$_DFF_PN0_/CLK (sg13g2_sdfrbp_1)
     2.8501 v .../Q
     2.9691 to 4.0733: _34603_ (inv_2), rebuffer1451 (buf_1), rebuffer5441 (inv_1), rebuffer8165 (inv_1), rebuffer1449 (buf_1)
     ... 26 cells, each driving 3 to 26 fF at 0.06 to 0.16 ns ...
     8.8021 v u_core/u_engine/u_butterfly/u_multiplier/imag_real_high[22]$_DFF_PN0_/D
     0.4343   slack (MET)

No cell on it drives beyond its size. The group of release 2.1's worst
path, a lockup latch's scan path into the bank ports (+0.475 ns), is at
+1.226 ns. The mended units hold +0.779 ns (magnitude) to +1.411 ns.

Power by unit
-------------

Sign-off power at full load, typical, by unit (``make g130-own-checks``,
``build/own_g130/power_breakdown.txt``), against release 2.1's totals::

    unit                               2.2 (R041)   2.1 (R036)
    engine, other                          12.236
    engine, butterfly                       7.959
    pads                                    7.470        7.47
    clock tree and root gates               5.680        5.02
    resampler and line memories             1.688
    engine, bank ports                      1.686
    engine, sequencer                       1.609
    engine, read crossbar                   1.187
    spares, ties and other                  0.977
    sample input                            0.793
    magnitude and gain                      0.380
    registers                               0.315
    engine, coefficient ports               0.297
    tracker                                 0.169
    line port                               0.106
    TAP and boundary register               0.085
    memory BIST                             0.028
    SPI                                     0.017
    total                                  42.682       41.996

Release 2.1's record gives its totals by kind only (SRAMs 11.01, pads 7.47,
clock tree 5.02 mW); the 0.69 mW more of release 2.2 is mostly its clock
tree (+0.66 mW).

Own checks and final-netlist simulations
----------------------------------------

All at 7.692 ns with the grade's constraints (``make g130-own-checks
g130-final-simulations``), every one passing::

    utilization: 52.4% of a 1667.5 x 1667.0 um core (cells 571866 um2, macros 885317 um2), target 52%
    check_spares: 544 spare cells in 68 groups, 37814 other cells, farthest 130.1 um (limit 150), 0 beyond
    check_spares: spare area 9500 um2 of 636450 um2, 1.49% (allowed 1% to 2.5%), 0 untied inputs
    check_decap: 79813 decap cells, 973121 um2, 95.2% of the free space (at least 50%), fill 48586 um2
    check_tm2_spacing: 135 TopMetal2 shapes, 100 parts wider than 5 um, 0 violations of 5 um over a run of more than 50 um
    check_clock_slew: PASS in all 12 modes and corners, worst 0.278 ns (func, slow) against 0.35 ns
    idle_power: idle 2.323 mW is 9.4% of full load 24.730 mW (at most 15%)
    scan_shift: PASS, 4 chains of 1088 to 1089 flops
    fourstate_reset: PASS
    scan_out_test: PASS
    g130-pad-map-check: PASS
    g130-pad-map-selftest: the moved pad failed the comparison, as expected
    bist_netlist: PASS, 63 runs, 4.8 min            (zero delay)
    bist_netlist: PASS, 2 runs, 0.8 min             (slow SDF)
    bist_netlist: PASS, 2 runs, 0.7 min             (fast SDF)
    bist-selftest: bist_sdf_short_period: fail, as expected
    bscan_netlist: PASS, 277 records ...            (zero delay, slow and fast SDF)
    bscan_netlist: 1 timing violations at the boundary cell of clk while the clock runs, not counted
    bscan-selftest: every bad input failed

The boundary-register run with the slow SDF meets the same violation at
the ``clk`` pad's cell as run R040, now printed and not counted, and the
BIST timing self-test fails at 6.4 ns as it must. The four-state check runs
the locked harness at its own clock (8.474 ns, zero delay).

Before and after
----------------

The Releases chapter, section Release 2.2, gives the table against release
2.1 (runs R036 and R037): die and pad map unchanged, setup +0.475 to
+0.434 ns, hold +0.063 to +0.052 ns, 42.00 to 42.68 mW, idle 2.161 to
2.323 mW, IR drop 0.321%/0.263% to 0.410%/0.331%, cells 27,402 to 27,361
(synthesis), chains 1,087-1,088 to 1,088-1,089 flops, worst clock pin
0.3496 to 0.278 ns, DRC, LVS and the extra rules clean in both.
