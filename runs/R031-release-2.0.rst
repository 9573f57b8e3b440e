R031 release 2.0: release run, hand-off views and CI trials
===========================================================

In run R030's clone (commit 060e61a, the locked limits beside it), once its
own checks and final-netlist simulations had ended and while its extra DRC
rules ran: ``signoff run signoff/cinnabar_g130.toml --release`` (62
minutes), then ``make handoff-g130`` (27 seconds; the views are written
from the final layout, the LVS netlist copied from this run's folder after
its GDS hash was checked).

Verdict::

    PASS  goals        3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS cinnabar_g130: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... power_mw=42.812 period_ns=7.692 setup_slack_ns=0.60159 hold_slack_ns=0.060772 ...

Every check of R030 passes again with the release bars, and the record check
finds all 20 figures within 2% of those that R030 wrote.

Hand-off views
--------------

``build/cinnabar_g130/handoff/``: GDS with seal ring and fill (98.6 MB),
LVS netlist, netlist, CDL, LEF, Liberty and SPEF for each of the three
corners, SDC for each of the four modes (``clk`` at 7.6920 ns in func,
mbist and bscan, 40 ns in shift), pad map (CSV) and BSDL. The BSDL is
byte for byte release 1.5's (IDCODE 0x2C1AB001).

``make handoff-g130`` then stops on its pad map comparison::

    handoff-g130: doc/pad_map.rst differs from the grade's layout

The grade's pad map has release 1.5's 74 rows in the same order, with the
same pad cells, signals, directions, drives, loads, supply domains and
boundary cells; only the die size (2,385 um against 2,378 um) and the pad
and bond-pad coordinates differ, by up to 7 um in the die's coordinates
(3.5 um a side from the centre). The comparison stays in and fails; the
item is open (design review R7-6), since a die of release 1.5's size needs a
new layout and sign-off of the grade. The SDC check that follows it in the
target was run by hand on the same views and passes.

Extra DRC rules
---------------

In R030's ``make signoff``: ``signoff run`` with the kit's extra rules on
the grade's GDS (``--only drc --out build/signoff/drc-extra-g130``, 67
minutes on one core)::

    PASS  drc          3 of 3 items passed
            deck: ran 863 KLayout rules, density; markers in build/signoff/drc-extra-g130/drc

CI trials
---------

``env -u HOME CI=true bash .ci/run`` in fresh clones:

* commit 7848b9d: failed after 15 minutes in ``make g130-constraints-check``
  (``check: func.sdc misses setup by -0.590 ns, over 5% of 7.692000 ns``),
  the placed-timing bound of the release's constraint check (design review
  R7-5).
* commit 338c8ba: passed in 27 minutes 42 seconds, beside this release run
  and the extra DRC rules (the mutant check alone took 21 minutes of it;
  13 minutes in the first trial).
* commit d3553a3: passed in 14 minutes 21 seconds on a quiet machine (the
  mutant check 11 minutes).
