R033 trial: the 130 MHz grade at release 1.5's die size
=======================================================

In a scratch clone of commit e044e89, not committed: the grade's floorplan
with its core side set to 1,666.98 um ahead of the rounding to sites and
rows (``set core_side 1666.98`` in ``flow/g130/floorplan.tcl``), which gives
release 1.5's die of 2,378 um in place of the 2,385 um that the sizing rule
gives the grade's netlist (design review R7-6). ``make g130-gds``, 12
minutes; no sign-off run.

::

    floorplan: cells 526367 um2, macros 885317 um2, core 1667.04 um, die 2378 um, utilization 52.3%

Slack at the slow corner as the flow reports it, against layout g of run
R029 (the signed-off layout of R030):

=====================  ============  ===============
stage                  die 2,378 um  die 2,385 um (g)
=====================  ============  ===============
placed, ideal clocks   -0.57 ns      -0.51 ns
after the tree         +0.396 ns     +0.570 ns
routed (ECO stage)     +0.367 ns     +0.238 ns
hold, fast, routed     +0.058 ns     +0.058 ns
=====================  ============  ===============

The smaller die closes as well by the flow's own figures. Taking it into
release 2.0 needs the whole sign-off, own checks, final-netlist simulations,
extra DRC rules and release run of the grade again (about 3.5 hours on this
machine), which did not fit in the session that built release 2.0; the
item stays open.
