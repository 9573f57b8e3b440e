R040 release 2.2 from a fresh clone: SIGNOFF PASS, two final-netlist steps failed
=================================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit b0e5cf2
with an empty build folder and the locked limits beside it, from 02:18,
beside the CI dry run of commit 7f168c5 (02:55 to 03:22). The DEF is
``13eefafcb594c8db...`` and the GDS ``097ffb58dbf71b21...``.

The sign-off command passed::

    SIGNOFF PASS cinnabar_g130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.434 ns and hold +0.052 ns, 42.68 mW, IR drop 0.410% on VDD
and 0.331% on VSS, coverage 99.4% and 98.8%, mutants 26 of 30 and 14 of
20, LVS 26 of 26 and DRC clean; the figures are those of run R041, which
rebuilt the same layout. The grade's own checks passed too. Two steps of
the final-netlist simulations failed, so ``make signoff`` ended with an
error:

* The boundary-register run with the slow SDF::

      bscan_netlist: $setup at bscan_netlist_tb.dut.u_bsr/cells[30]$_DFFE_PN0P_
      bscan_netlist: 602 timing violations, 1 of them in the TAP or the boundary register after the TAP reset (1 before it at 188300 ps), the rest in the core as the pads toggle
      bscan_netlist: FAIL 1 of 277 checks missed

  Cell 30 observes the ``clk`` pad. The violation, 10 ps short of 241 ps,
  came at 100.16 us, inside the stretch from 99.60 to 106.80 us in which
  the bench runs the core clock for the SAMPLE capture with the core in
  reset. That capture samples a free-running 130 MHz clock, whose phase
  against ``tck`` walks by 4 ps a period; release 2.1's clock tree missed
  the window by chance. No check reads the captured value. The fix
  (commit 0ef6ed8): the bench records when it runs the clock, and
  violations at the clock pad's cell in those stretches are printed and
  not counted. The script, rerun on this clone's netlist and SDF, passed
  with ``1 timing violations at the boundary cell of clk while the clock
  runs, not counted``.

* The BIST timing self-test, which runs the slow SDF at a 6.8 ns period
  and must fail on setup violations, failed differently::

      fault_free  none  00000000000  10316  none  MISS: 1 timing violations, first $recovery at 80465.030 ns on u_core/u_reset_clk/release_second$_DFF_PN0_
      bist-selftest: bist_sdf_short_period should fail with "timing violations, first $setup"

  The layout's slow SRAM reads fit 6.8 ns in the SDF simulation, which
  has no uncertainty or OCV; the only violation was the reset
  synchronizer's second stage at an ``rst_n`` release, whose data equal
  its reset value. Trials on this clone: 6.6 ns fails on 90,964 setup
  violations and one fail bit, 6.4 ns on 228,499 setup violations (the
  first at a staging read register) and five fail bits; 6.0 ns gives
  wrong fail bits but no violation, since the reads then land a whole
  period late. The self-test now runs at 6.4 ns (commit 0ef6ed8).

The kit's extra DRC rules ran after the simulations and passed (863 KLayout
rules and density, 61 minutes); ``make`` ended at 04:54 with status 2, on
the two simulation steps.
