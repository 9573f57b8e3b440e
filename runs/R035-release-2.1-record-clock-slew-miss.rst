R035 release 2.1 from a fresh clone: SIGNOFF PASS, own clock-slew check failed
==============================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 4a96ead
with an empty build folder and the locked limits beside it, started at
12:49. The grade built from synthesis to GDS in 12.5 minutes (the DEF in
2.5, then the GDS merge, seal ring and metal fill) to the DEF that
the main checkout built at the same commit (SHA-256 ``7a9106f3d957bd98...``,
run R034). The sign-off command passed; the grade's own clock-path
transition check failed, so ``make signoff`` ends with exit status 1 and
this run does not sign release 2.1 off. The layout was mended in the flow
(commit 3e50cb0) and built and judged again in run R036.

Verdict of the sign-off command (43 minutes)::

    SIGNOFF PASS cinnabar_g130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_block_cycles=5572 synth_cells=27402 die_area_um2=5.6549e+06 core_area_um2=2.7797e+06
      cell_area_um2=6.3208e+05 wire_length_um=2.5539e+06 power_mw=41.989 period_ns=7.692
      setup_slack_ns=0.66713 hold_slack_ns=0.062843 timed_endpoints=64983 exceptions=50

Own checks and final-netlist simulations at 7.692 ns: every one passed but
the clock-path transition check, which failed at the slow and typical
corners of every mode::

    over: clkbuf_3_0_0__00490_/A slew 0.394 ns, limit 0.350 ns
    over: clkbuf_3_3_0__00490_/A slew 0.427 ns, limit 0.350 ns
    over: clkbuf_3_4_0__00490_/A slew 0.441 ns, limit 0.350 ns
    check_clock_slew: mode func corner slow_1p08V_125C, 9142 clock pins, worst slew 0.441 ns at clkbuf_3_4_0__00490_/A
    check_clock_slew: FAIL 3 clock pins over their limit

    utilization: 52.4% of a 1667.5 x 1667.0 um core (cells 572469 um2, macros 885317 um2), target 52%
    check_spares: 552 spare cells in 69 groups, 37821 other cells, farthest 129.0 um (limit 150), 0 beyond
    check_decap: 80177 decap cells, 977869 um2, 95.3% of the free space (at least 50%), fill 48212 um2
    idle_power: idle 2.161 mW is 9.0% of full load 24.000 mW (at most 15%)
    scan_shift: PASS, 4 chains of 1087 to 1088 flops
    g130-pad-map-check: PASS
    g130-pad-map-selftest: the moved pad failed the comparison, as expected

Cause
-----

Net ``clknet_0__00490_`` is the root of the BIST clock behind
``u_cg_bist``: an ``sg13g2_buf_16`` at (1151, 1293) um drove six branch
buffers 500 to 600 um away on both sides of the bank quad, through 2,378 um
of routed Metal3 to Metal5. Its own output edge was 0.07 ns; the wire's
resistance made 0.44 ns at the far pins. The flow's ECO stage sizes a clock
buffer up when its pins exceed 0.28 ns, but this one had no larger size,
and the placement estimate at the tree stage had given its pins 0.14 ns.
Release 2.0's tree (run R030) had no such net, its worst clock pin being
0.314 ns.

Three forms were tried in the main checkout, each judged by the own
clock-slew check on the rebuilt ECO stage:

* a twin buffer beside the root on the same input, taking the nearer half
  of the loads: the far half stayed at 0.377 ns;
* the twin, and a repeater at the far half's centre fed by the root: the
  repeater's own input saw 0.452 ns, its route running 1,549 um round the
  bank quad for 484 um of distance;
* the twin, and the far half's repeater reached through a second repeater
  halfway: every clock pin at 0.350 ns or less in every mode and corner,
  the worst 0.3496 ns at ``u_cg_resampler``'s clock pin, which the change
  does not touch and which stood at 0.3486 ns in this run. Sign-off timing
  of that layout (``--only timing``): setup +0.475 ns, on scan paths from
  lockup latches whose clock now arrives later, hold +0.063 ns.

The third went into the flow (commit 3e50cb0). The clock pad buffer's net
into ``u_cg_resampler`` has 0.4 ps of margin; the ECO stage does not split
it, since the clock pad buffer is kept as placed.

The run went on to the final-netlist simulations (BIST 63 runs without
delays and 2 each with the slow and fast SDF, the boundary register's 277
records, scan shift, ``scan_out`` at 0; all pass) and the kit's extra DRC
rules (pass, 36 minutes), and ended at 14:36 with make's exit status 2 (1
h 47 min in all).
