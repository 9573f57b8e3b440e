R008 complete extraction and the clock-path transition limit
============================================================

A series of layouts built with ``make gds`` from the working tree, each
judged by the sign-off command's timing checks
(``--only slack,electrical,clocks,parasitics,sdc,constrained``) and by the
own clock-slew check on all twelve mode and corner pairs. They lead to commits
b09dde5, f8a204f and f47b9f9. Each layout took about nine minutes to GDS.

Missing parasitics
------------------

In the layout of R006, 42 clock nets had no parasitics in the flow's own SPEF.
Every one of them touched a cell of the boundary register, which keeps its
ports through synthesis. Its cells, and those that repair adds inside it,
come out of linking as ``u_bsr/_291_`` with a bare divider, while every other
flat name is escaped (``u_core\/...``). Readers of the flat DEF and SPEF take
the bare name for hierarchy, find no such instance and drop the net::

    [WARNING STA-1650] cinnabar.spef line 86329, net u_bsr/_196_ not found.
    check_clock_slew: FAIL 42 clock drivers without parasitics

The finishing stage now escapes the divider before it writes the DEF, the
netlist and the SPEF. The SDF writer and the clock-slew check fail on any
such loss.

Via resistance
--------------

With complete parasitics, a hold path into a scan lockup latch failed at
sign-off by 0.025 ns at the fast corner while the flow's own timing passed it
by 0.09 ns. The clock net ``clknet_5_7__f__00490_`` read 237 ohm in the flow's
SPEF and 822 ohm in sign-off's. The platform's estimate settings
(``set_layer_rc -via``) write a via resistance of 2 ohm, a tenth of the
technology LEF's 20 ohm, into the technology, where the saved databases keep
it, and the tree builder, the estimates and the extraction all read it. The
LEF's cut resistances are now put back after those settings in every stage.

Clock-path transition
---------------------

With the 0.35 ns limit in every mode and the real via resistance, the own
check found these pins over the limit at the slow corner. Each fix went into
the next layout.

======  ======================================  =========  ===================================
layout  worst pin                               slew ns    fix for the next layout
======  ======================================  =========  ===================================
5       ``u_pad_clk/u_io/p2c``                  0.488      a buffer at the core's edge beside
                                                           each clock pad
7       ``clkbuf_3_0__f__00523_/A`` (tck tree)  0.546      keep the pad buffers fixed and
                                                           untouched: the tree builder had
                                                           moved them and made them its roots
8       ``u_pad_tck/u_io/p2c``                  0.353      slide a pad buffer along the edge,
                                                           clear of the SRAM in front of the pad
9       ``clkbuf_leaf_46__00493_/A``            0.372      the ECO sizes up clock buffers whose
                                                           nets exceed 0.28 ns
10      ``clkbuf_0__00493_/A``                  0.317      none: all twelve pairs pass
======  ======================================  =========  ===================================

Layout 6 tried buffering every clock wire over 300 um instead of the pad
buffers. It added 97 buffers inside the trees and raised the skew of ``clk``
from 0.30 to 1.17 ns, and was dropped. Layout 7 was the first with the via
resistance put back.

The tck pad faces the line-port SRAM on the north edge, and its wire to a
buffer below that SRAM ran 740 um round it through the gap beside the gain
memory. The pad buffer now sits in that gap, 10 um clear of both SRAMs.

Timing of layout 10 by the sign-off command, against R006:

=====================  ===========  ===========
figure                 R006         layout 10
=====================  ===========  ===========
setup slack            +0.616 ns    +0.682 ns
hold slack             +0.056 ns    +0.058 ns
worst clock-path slew  not judged   0.317 ns (slow), limit 0.35
clock nets without     42           0
parasitics
=====================  ===========  ===========
