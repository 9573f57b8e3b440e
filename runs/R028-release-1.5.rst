R028 release run of release 1.5
===============================

``signoff run signoff/cinnabar_eco2.toml --release`` in the main checkout at
commit 3e0a231, on the release 1.5 layout built there from a881806's layout
files: DEF and netlist those of run R027 (DEF SHA-256 ``a90d0ca1...``), GDS
with the mended halo fill of a881806, with the figures that R027 recorded
for ``cinnabar_eco2``. The locked limits lie beside the checkout. It took
57 minutes. R027's clone, brought to commit 360253f, rebuilt the layout
and GDS with ``make eco2-gds``: the DEF is again ``a90d0ca1...`` and
KLayout's layout comparison finds its GDS identical to the one judged here.

Excerpt of the report::

    PASS  lock         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  frozen       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    PASS  power        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS cinnabar_eco2: 31 passed; not applicable: rebuilt, levels, faults

    figures: power_mw=42.59 setup_slack_ns=0.65968 hold_slack_ns=0.061937
             synth_cells=27293 die_area_um2=5.6549e+06 bench_block_cycles=5573

Release 1.5 is signed off. Every check passes with no pending row: the
frozen check holds the ports, pins, pin order, outline, placement, clock
tree (the change's new clock cells excepted) and the top metals of release
1.4, the change's goals hold (768 cells added, none removed, resized or
moved, 1,299 nets with changed wires, 42.59 mW), and the record is within
its bounds.

The kit's extra DRC rules
-------------------------

``make drc-extra-eco2`` in the main checkout on the same GDS file (48
minutes, beside R027)::

    PASS  drc          3 of 3 items passed
            note: not counted: 896 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    deck pass ran 863 KLayout rules, density

The seven fill-space markers of R026 are gone. ``make eco2-mask-diff`` on
this GDS passes: TopVia1, TopMetal1, TopVia2, TopMetal2, their fill and the
seal ring are those of release 1.4.

Hand-off
--------

``make handoff-eco2`` then built every hand-off view of release 1.5 in
``build/cinnabar_eco2/handoff`` (29 s): GDS (the judged file), LEF, CDL,
netlist, LVS netlist from this run's LVS, Liberty and SPEF of each corner,
SDC of each mode, pad map and BSDL. Its check that the committed pad map
is the layout's passed; the pad map equals release 1.4's. The BSDL's
IDCODE register carries version 0010, part number 0xC1AB and manufacturer
0x000.
