R037 release 2.1: release run and hand-off views
================================================

In run R036's clone (commit 3e50cb0, the locked limits beside it), once its
own checks and final-netlist simulations had ended and while its extra DRC
rules ran: ``signoff run signoff/cinnabar_g130.toml --release`` (15:26 to
16:09, 43 minutes), then ``make handoff-g130`` (17 seconds; the views are
written from the final layout, the LVS netlist copied from this run's
folder after its GDS hash was checked).

Verdict::

    PASS  goals        3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS cinnabar_g130: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... power_mw=41.996 period_ns=7.692 setup_slack_ns=0.47528 hold_slack_ns=0.06281 ...

Every check of R036 passes again with the release bars, and the record
check finds all 20 figures within 2% of those that R036 wrote
(``runs/signoff.csv``, unchanged by this run).

Hand-off views
--------------

``make handoff-g130`` ended with exit status 0. ``build/cinnabar_g130/handoff/``:
GDS with seal ring and fill (98.9 MB), LVS netlist, netlist, CDL, LEF,
Liberty and SPEF for each of the three corners, SDC for each of the four
modes (``clk`` at 7.6920 ns in func, mbist and bscan, 40 ns in shift), pad
map (CSV, 74 pads) and BSDL. The pad map written from the layout equals
``doc/pad_map.rst``, release 1.5's, in every line: die 2,378 um, and the
names, order, cells, signals, directions, drives, loads, domains, boundary
cells and coordinates of every pad and bond pad. The BSDL is byte for byte
release 2.0's, which is release 1.5's (IDCODE 0x2C1AB001).

Design review R7-6 is closed by this run and R036.
