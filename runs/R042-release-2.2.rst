R042 release 2.2: release run and hand-off views
================================================

In run R041's clone (commit 0ef6ed8, the locked limits beside it), once
R041's sign-off command had passed and while its own checks and extra DRC
rules ran: ``signoff run signoff/cinnabar_g130.toml --release --out
build/signoff/cinnabar_g130_release`` (05:24 to 06:20, 55 minutes; its own
folder, since the own checks read the record run's), then ``make
handoff-g130`` (58 seconds).

Verdict::

    PASS  goals        3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS cinnabar_g130: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... synth_cells=27361 ... cell_area_um2=6.3645e+05 wire_length_um=2.593e+06 power_mw=42.682 period_ns=7.692

Every check of R041 passes again with the release bars, and the record
check finds all 20 figures within 2% of those that R041 wrote
(``runs/signoff.csv``).

Hand-off views
--------------

``make handoff-g130`` ended with exit status 0. ``build/cinnabar_g130/handoff/``:
GDS with seal ring and fill (99.6 MB), LVS netlist, netlist, CDL, LEF,
Liberty and SPEF for each of the three corners, SDC for each of the four
modes (``clk`` at 7.692 ns in func, mbist and bscan), pad map (CSV, 74 pads)
and BSDL. The pad map written from the layout equals ``doc/pad_map.rst``,
release 1.5's, in every line, and the BSDL is the one that run R040 wrote
from the same layout.
