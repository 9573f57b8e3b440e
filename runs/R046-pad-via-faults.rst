R046 TopVia2 faults in the VDD pads, and their mend
===================================================

Working tree on 2026-12-28, from commit 9aa4c82 to commit 8f4eb08, with an
empty build folder under /var/cache.

The fault at 9aa4c82
--------------------

``make g130-gds`` and ``make g118-gds`` at 9aa4c82 rebuilt both grades in
about six minutes each: release 2.2's DEF has SHA-256 ``13eefafc...`` (run
R041's) and release 1.6's ``5f4df016...`` (run R044's), so the GDS files
that those sign-offs passed are the ones judged here.

A cut of the 130 MHz grade's pad ring (the band from the die's edge to
10 um inside the corner cells, by KLayout's clip) went through the kit's
DRC runner with its main rules and its extra rules, density left out
(``run_drc.py --mp=8 --no_density``): the main tables took about two
minutes and ``sg13g2_maximal.drc`` 632 s. Beside the markers that the kit's
bond pads and pad cells make by themselves (Pad.fR on five metals where a
bond pad meets its I/O cell, Pad.kR and Pad.d1R at the bond pads) and those
at the cut's edge, they found TV2.a and TV2.b markers at the ``vdd`` rail of
every VDD pad, the first at (283.060, 1785.820) and (283.060, 1788.780) um.

The power-grid database (``pdn.odb``) of both grades held eight TopVia2
arrays over pad cells: six of 65 by 15 um (33 by 7 cuts at a 1.96 um pitch)
on the ``vdd`` rail of each VDD pad, where the pin has a TopMetal1 shape of
80 by 18 um and a TopMetal2 shape of 65 by 15 um one over the other, and two
of 18 by 20 um on the TopMetal1 patches that the flow draws under the east
and west VSS straps. The kit's layout of ``sg13g2_IOPadVdd`` holds 443
TopVia2 cuts, some of them under that rail; its LEF shows no cut. The
TopMetal1-TopMetal2 connection of the power grid had drawn its own array
over them, at other offsets, and the merged cuts are neither 0.9 um wide
nor 1.06 um apart. The sign-off command's DRC reads no cut inside a pad
cell, and had passed both GDS files in runs R041 and R044.

The mend (commit a5b38c3)
-------------------------

The power-grid stage now takes out every via of the supply nets that lies
within one pad pin's shapes on both of its layers, since the pad cell joins
the shapes of one pin itself. Its log names the six VDD pads
(``u_pad_vdd_e0``, ``n0``, ``n1``, ``s0``, ``s1``, ``w0``); the two VSS
arrays, on the flow's own patches, stay, and ``check_power_grid`` finds
every shape of VDD and VSS connected. Rebuilt with the mend (grade flow at
four threads, router at eight):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - layout
     - at 9aa4c82
     - with the mend
   * - release 2.2 DEF
     - ``13eefafc...``
     - ``c27e1c9d...``
   * - release 1.6 DEF
     - ``5f4df016...``
     - ``e23f0ff4...``

In both grades the DEF's COMPONENTS and NETS sections are byte for byte the
same as at 9aa4c82 (MD5 of each section compared; release 1.6's at 9aa4c82
rebuilt in a separate worktree for the purpose), and SPECIALNETS differs
by the six arrays: placement, routing and extraction of the signal nets are
unchanged, so timing and power are too.

The own check (commit 8f4eb08)
------------------------------

``scripts/check_pad_ring_drc.py`` with the same runner, on the design cut
and on a cut of the kit's ring cells alone, side by side (``--mp 2``, three
cores each run):

.. code-block:: text

    GDS of 9aa4c82, release 2.2 (and release 1.6 alike):
    check_pad_ring_drc: 38 deck runs ended on each cut, the extra rules among them
    check_pad_ring_drc: TV2.a: 2184 counted, 0 the kit's cells' own, 148 at the cut at (283.060, 1785.820); ...
    check_pad_ring_drc: TV2.b: 3500 counted, 0 the kit's cells' own, 0 at the cut at (283.060, 1786.800); ...
    check_pad_ring_drc: FAIL 5684 markers in the pad ring

    GDS with the mend, release 2.2 (run R047 in its sign-off, four processes):
    check_pad_ring_drc: Pad.fR_M2: 0 counted, 496 the kit's cells' own, 0 at the cut
    check_pad_ring_drc: Pad.kR: 0 counted, 576 the kit's cells' own, 0 at the cut
    check_pad_ring_drc: TV2.a: 0 counted, 0 the kit's cells' own, 148 at the cut
    check_pad_ring_drc: PASS no marker in the pad ring but the kit's cells' own and the cut's

Every rule that the design cut broke at 9aa4c82 and that the kit's cells do
not break themselves was TV2.a or TV2.b. The markers at the cut are via
cuts, fill and metal cut in two by the band's inner edge (TV2.a, TV2.c,
TV2.d, TV1.d, M3.c1, V3.c1 and the fill rules), 10 um outside the pads.

On release 1.6's GDS with the mend, one run of the check failed: KLayout
stopped with signal 11 inside the extra rules on the kit's cut (a crash in
its multithreaded compound operations, in ``std::_Rb_tree`` insertion), the
runner went on and merged what it had, and the check failed on the table
run that had not ended ("a rule table of the kit's DRC on kit.gds failed").
Run again on the same GDS (three cores, ``--mp 2``), both runner calls
ended and the check passed with the same lists as release 2.2's.

``make own-pad-ring-selftest``: the bad ring failed with 364 TV2.a and 1,000
TV2.b markers counted, the good ring passed with the VDD pad's own TM1.b (28)
and TM2.b (20) not counted, and a missing GDS failed; about five minutes.
