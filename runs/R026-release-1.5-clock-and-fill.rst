R026 release 1.5 with the clock buffers beside the gates and the denser fill
===========================================================================

In the main checkout (``build/`` kept from earlier runs), on commit 52aaaf1:
``make eco2-gds`` (the release 1.5 layout and GDS again, 2 minutes 18
seconds; the release 1.3 and 1.4 stages were up to date), then side by side
``signoff run signoff/cinnabar_eco2.toml --only
frozen,equiv,placement,routing,antenna,drc,lvs,slack,clocks,electrical,power,ir,goals
--out build/signoff/eco2-r26`` (37 minutes, 11.0 GB peak resident memory)
and ``make -k eco2-own-checks``. Commit 01e4f0d then mended the routed-net
lengths of the ECO report (each layer's sum took only its first segment);
``make eco2-gds`` on it gave a DEF and netlist identical to those of 52aaaf1
(SHA-256 of the DEF ``a90d0ca1...``).

The two changes against run R024:

* Each of the four new clock gates drives one ``sg13g2_buf_8`` placed beside
  it, which feeds the gate's group buffers. In R024 the gate's own output
  drove them over more than 200 um and the own clock-slew check failed with
  0.51 ns against 0.35 ns at the slow corner.
* The change's metal fill refills the halo with the release fill's sizes at
  0.5 um spacing, each element's own box inside the free area, where R025
  used the release fill's wider spacing and a box that held the spacing.
  Metal2: 2,970 fill elements taken out near changed shapes, 2,662 placed
  (R025: 2,988 and 334).

The ECO report (``build/cinnabar_eco2/eco_report.txt``), lines that
differ from R024::

    12 buffers on the change's gated clocks, fed by 4 buffers beside their gates
    repair: 14 new cells sized, 106 cells added and 43 new cells taken out again
    1300 decap and fill cells gave way, 13637.0 um2 (sg13g2_decap_8 951, sg13g2_decap_4 129, sg13g2_fill_1 97, sg13g2_fill_2 123)
    569 decap and fill cells placed in the gaps left (sg13g2_decap_4 132, sg13g2_fill_2 185, sg13g2_fill_1 246, sg13g2_decap_8 6)
    cells added: 768 (..., sg13g2_tiehi 6, sg13g2_buf_8 4, sg13g2_buf_4 12, sg13g2_buf_2 4)
    1932 nets routed or rewired

The graft plan, its 673 cells and the chains (1,087, 1,088, 1,088, 1,088
flops, 8 lockup latches) are those of R024. The goals of
``signoff/cinnabar_eco2.toml`` follow the report: ``cells_added`` at most
768 and ``nets_rerouted`` at most 1,932.

Sign-off, part run::

    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        81 of 81 items passed
    PASS  equiv        6 of 6 items passed
    PASS  clocks       53 of 53 items passed
    PASS  frozen       11 of 11 items passed
            note: clock_tree: frozen.except allows 98 changes
    PASS  routing      6 of 6 items passed
    PASS  power        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    PASS  ir           2 of 2 items passed
    ERROR goals        8 of 9 items passed
            error bench_max_block_cycles: this run measured no figure bench_max_block_cycles; ...
    figures: ... power_mw=42.59 period_ns=8.474 setup_slack_ns=0.65968 hold_slack_ns=0.061937

The goals check errs on the bench figure alone, since the part run left the
bench out; the change's goals pass (768 cells added, 0 resized, removed or
moved, 1,299 nets with changed wires, 42.59 mW). DRC passes: Metal2
coverage is over 25% in every 800 um window. Worst slack, func slow: setup
+0.660 ns from ``g_side[0].timer_2[1]`` to ``g_side[0].timer_2[15]`` (the new
timer's own count), recovery +3.301 ns into ``g_side[1].timer_2[8]`` (R024:
+0.589 ns, the recovery path, which the later clock of the buffer beside
the gate relieves); shift slow +2.935 ns (recovery from ``rst_n`` into
``g_side[1].timer_2[8]``, R024 +3.197 ns); hold +0.062 ns at fast, on a
release 1.4 path.

Own checks (``make -k eco2-own-checks``)::

    check_clock_slew: mode func corner slow_1p08V_125C, 9410 clock pins, worst slew 0.296 ns at clkbuf_2_4_0__00581_/A
    check_clock_slew: PASS   (every mode and corner; worst 0.296 ns slow, 0.246 ns typical, 0.218 ns fast)
    scan_shift: PASS, 4 chains of 1087 to 1088 flops
    fourstate_reset: PASS
    check_tm2_spacing: PASS
    check_spares: 524 spare cells in 66 groups, 41122 other cells, farthest 133.1 um (limit 150), 0 beyond
    check_decap: 77488 decap cells, 946406 um2, 95.2% of the free space (at least 50%), fill 47697 um2
    idle_power: idle 2.534 mW is 10.2% of full load 24.840 mW (at most 15%)
    power_breakdown: FAIL missing file build/signoff/cinnabar_eco2/power/instances.tsv

The worst clock pin is a release 1.4 buffer; the new gated clocks are under
it. The power breakdown failed for want of the whole sign-off run's power
file (``build/signoff/cinnabar_eco2/power/instances.tsv``), which the part
run wrote into its own folder; the whole run R027 judges it.

The kit's extra DRC rules on that GDS
-------------------------------------

``make drc-extra-eco2`` on the GDS of commit 52aaaf1 (48 minutes, beside
the fresh-clone run R027)::

    FAIL  drc          3 of 6 items passed
            fail rule/M2Fil.b: 3 of 'Min. Metal2:filler space = 0.42' at (1210.00, 1426.49) in cinnabar, (1210.00, 1426.49) in cinnabar, (1216.70, 1448.18) in cinnabar
            fail rule/M3Fil.b: 2 of 'Min. Metal3:filler space = 0.42' at (1663.56, 1573.41) in cinnabar, (1663.56, 1573.41) in cinnabar
            fail rule/M4Fil.b: 2 of 'Min. Metal4:filler space = 0.42' at (1258.91, 1495.22) in cinnabar, (1476.98, 1328.78) in cinnabar

The halo fill of 52aaaf1 asked only for each element's own box to lie in
the free area. Two free polygons that meet near a corner then took
elements 0.415 um apart corner to corner (Metal3 at (1663.36, 1573.41)
um). Commit a881806 puts the element and its space on the right and top
into the box that must lie in the free area, as the release fill does,
which keeps the space between elements of neighbouring polygons and of
the next size, and sets the space to 0.45 um. Each element then needs more
room, so the whole 10 um halo gives its fill up and is filled again
closely. A KLayout probe (not a project check) over the change's area,
(900, 900) to (2100, 2100) um, finds the seven fill-to-fill spaces under
0.42 um on the 52aaaf1 GDS and none on a881806's, and no fill nearer than
0.42 um to metal on either. Metal2 coverage, the same probe's sum of
Metal2 and its fill over an 800 um window (it gives 24.77% for R024's GDS
in the window from (800, 1200) um, as the sign-off deck did):

=====================================  ==========  ==========
window from                            52aaaf1     a881806
=====================================  ==========  ==========
(800, 800) um                          25.08%      25.61%
(800, 1200) um                         25.51%      26.08%
=====================================  ==========  ==========

The DEF and netlist of a881806 are those of 52aaaf1. Run R028 judges the
a881806 GDS.
