Floorplan
=========

Cinnabar-RLP is laid out flat in a square die with a ring of 74 pads, a
TopMetal1/TopMetal2 core ring inside it and eleven SRAMs placed along the
data flow. The floorplan script sizes the core from the synthesized netlist.
The RTL is frozen (Specification chapter, section RTL freeze), and the figures
below are those of the frozen netlist.

Die and core
------------

The core is sized for 52% utilization after placement, counted as standard
cells (without fill and decap) plus macros over the core area. Every flop
that the scan swap will reach is counted at the size of ``sg13g2_sdfrbp_1``
(68.9 um2), and placement repair is expected to add 8% to the cell area
(port, tie and fan-out buffers). A core side smaller than the macro plan
needs (1,595 um) is raised to it.

=====================================================  ==============
Quantity                                               Value
=====================================================  ==============
standard cells, flops at scan flop size                538,841 um2
the same with 8% placement repair                      581,948 um2
SRAMs (2 x 512x32, 5 x 256x32, 3 x 512x64, 256x16)     885,317 um2
core at 52%                                            1,680.0 x 1,682.1 um
core ring space (two 10 um lines, 5 um gaps)           35 um
pad cells                                              180 um
bond pads                                              70 um
seal ring offset                                       70 um
die (core + 2 x 355 um)                                2,393 x 2,393 um
die area                                               5.73 mm2
pad-limited die (19 pads of 80 um abutting)            2,160 um
=====================================================  ==============

The table gives the outline of release 1.0. The gated registers of release
1.1 no longer need their load multiplexers, so its netlist holds 517,688 um2
of cells, the core is 1,667.0 um square and the die 2,378 um (5.65 mm2),
derived in the same way.

The square core for 52% is 1,679.8 um on a side. Its width is rounded up to
a multiple of the 0.48 um site and its height to a multiple of the 3.78 um
row, which brings the expected utilization to 51.9%. The die is therefore
core-limited, and the pads stand at an even pitch with I/O fillers between
them.

Pad ring
--------

Each side's pads are spread over the row between the corner cells, which is
1,753 um long: 92.3 um of pitch for the 19 pads on north and south and
97.4 um for the 18 on east and west. Pads never abut, because some supply
pads break the kit's rules next to another pad. Bond pads sit outside the
pad cells. The order runs counter-clockwise from the north-west corner.

=====  ===================  =================================================
Side   Direction of order   Pads
=====  ===================  =================================================
west   north to south       smp_clk, smp_valid, VDD, VSS, smp_data[0:3],
                            IOVDD, IOVSS, smp_data[4:11]
south  west to east         smp_data[12:15], VDD, VSS, smp_word[0:1],
                            smp_ping, IOVDD, IOVSS, clk, rst_n, VDD, VSS,
                            scan_in[0:3]
east   south to north       line_clk, line_data[0:3], VDD, VSS,
                            line_data[4:7], IOVDD, IOVSS, line_valid,
                            line_start, irq, scan_en, test_mode
north  east to west         spi_sclk, spi_cs_n, spi_mosi, spi_miso, VDD, VSS,
                            tck, tms, tdi, tdo, IOVDD, IOVSS, trst_n, VDD,
                            VSS, scan_out[0:3]
=====  ===================  =================================================

Macros
------

Samples enter on the west, pass the transform engine in the middle and leave
as lines on the east. Every SRAM has all its signal pins on one long edge,
and each is turned so that this edge faces logic. Macros are found by master
and instance name, snapped to the site and row grid, and fixed.

==============================  ===========  ======  ========================
Instance                        Orientation  Pins    Place
==============================  ===========  ======  ========================
u_stage_port, u_stage_stbd      R90          east    west edge, above and
                                                     below the twiddle memory
u_twiddle                       R90          east    west end of the channel
u_bank0, u_bank1 (pair A)       R0           south   above the channel
u_bank2, u_bank3 (pair B)       MX           north   below the channel
u_replica                       MX           north   south edge, under pair B
u_line_port                     R0           south   north edge
u_tvg                           R0           south   north-east corner
u_line_stbd                     R270         west    east edge
==============================  ===========  ======  ========================

The bank quad is centred in x, and its channel, 200 um high, lies at 42% of
the core height. It holds the read and write crossbars, multipliers and
butterfly. The twiddle memory stands 90 um back from the quad, which halved
the global router's crowded edges at the channel's west mouth against a
60 um gap. The replica faces the channel across 296 um of engine logic under
pair B. The magnitude, tracker and resampler logic fills the space between
the quad and the line memories near the line port pads.

Keep-outs
---------

Rows end 20 um short of every macro, and a hard placement blockage covers the
same halo. A gap between two macros narrower than 40 um is blocked, so that
the placer leaves its mouth to the router. Row pieces under 40 um are
removed.

Power grid
----------

=============================  =========  =======  ========  ==================
Part                           Layer      Width    Pitch     Note
=============================  =========  =======  ========  ==================
core ring, VDD outer           TM1/TM2    10 um    5 um gap  5 um off the core
mesh                           TopMetal1  5 um     120 um    vertical
mesh                           TopMetal2  5 um     120 um    horizontal
pad straps                     TM1/TM2    20 um    per pad   pad rail to ring
SRAM straps                    Metal5     3 um     20 um     across Metal4 pins
engine straps                  Metal5     1.6 um   40 um     over the quad
rails                          Metal1     0.44 um  3.78 um   along the rows
=============================  =========  =======  ========  ==================

The six VDD and six VSS pads feed the ring through straps drawn by the
script, because the pads' own supply rails lie 20 um inside the pad cells,
out of reach of the ring. VDD is the outer ring line, so a VDD strap leaves
its pad on TopMetal2 and ends on that line, while a VSS strap crosses it on
the other layer. Each strap slides along its pad until it clears the other
net's shapes, and the supply terminals of the design are the pads' rails.

Metal5 runs east to west by the technology, which suits the SRAMs turned
R0 and MX, whose Metal4 pins run north to south. The turned SRAMs and the
engine straps need Metal5 north to south, across Metal4 pins and Metal1
rails that run east to west. The grid is therefore built in two passes, with
Metal5 turned for the second and turned back before any signal is routed.
TopMetal2 lines wider than 5 um keep 5 um from their neighbours (the ring
lines and the pad straps). Signals route on Metal2 to Metal5, and Metal1
only inside the cells.

Placement and scan
------------------

After the floorplan every flop outside ``u_tap`` and ``u_bsr`` becomes
``sg13g2_sdfrbp_1`` with its scan enable on the ``scan_en`` pad's net and its
scan input on its own output until the chains are stitched. Global placement
is timing-driven at a target density of 0.62, followed by electrical repair,
which also builds the ``scan_en`` buffer tree.

The chains are stitched by location after that placement. The scan flops
are split into four upright strips of equal count, and each strip is walked
from the south, where the ``scan_in`` pads are, to the north, where the
``scan_out`` pads are, in 60 um bands that turn at each end, with the flops
of one clock branch kept together in a band. A lockup latch
(``sg13g2_dllrq_1``, reset tied high, gated by the clock of the flop before
it) sits wherever the chain passes to another branch. A synchronizer's first
stage is always followed directly by its second, so it feeds nothing else
and no chain ends on it. Each chain ends on the input of its ``scan_out``
boundary cell, in place of the core's constant.

Results
-------

Cell area is counted without fill and decap, and utilization adds the macros
and divides by the 1,680.0 x 1,682.1 um core. The placed figure is that of
``scripts/check_floorplan.py``.

=======================================  ===========  ==========  ===========
Stage                                    cells (um2)  over the    utilization
                                                      netlist
=======================================  ===========  ==========  ===========
netlist, flops at scan flop size         538,841      .           .
floorplan, with the repair allowance     581,948      8%          51.9%
placed                                   574,831      6.7%        51.7%
routed (run R003)                        653,166      21%         54.4%
=======================================  ===========  ==========  ===========

Placement stays within the repair allowance. In the routed design decap
fills 94.9% of the row space left free by the cells.

The first placement (run R002, commit f1f84d9) was made on a core of
1,680.5 x 1,682.1 um before the freeze. Its figures are at the slow corner
with ideal clocks, OCV derates and uncertainty.

==============================================  ==========================
Figure                                          Value
==============================================  ==========================
worst setup slack: func, mbist, bscan           +0.37 ns
worst setup slack: shift (40 ns)                +1.10 ns
scan chains                                     1,065, 1,066, 1,065, 1,065
lockup latches                                  211
cells in macro halos                            0
equivalence, placed netlist against the RTL     proved
==============================================  ==========================

Hold is repaired after the clock tree and is not judged here. ``make
floorplan-check`` holds the placed layout to these targets, and ``make
floorplan-check-fails`` shows that the check rejects a layout whose replica
faces the backs of the lower bank pair (``tests/cases/bad_floorplan``).

Metal-only change of release 1.4
--------------------------------

The scan stitch of releases 1.0 to 1.3 joins each chain's last element to
the functional input (A1) of its ``scan_out`` boundary multiplexer in place
of the core's constant, so every ``scan_out`` pad follows its chain end in
normal operation. The Interface chapter gives ``scan_out[3:0]`` as 0 there.
Release 1.4 mends this on the release 1.3 layout in metal only: in each
chain a spare ``sg13g2_mux2_1`` passes the chain end to the boundary input
while ``test_mode`` is 1 and its 0 input, still on its group's tie-low net,
while ``test_mode`` is 0.

``eco/scan_out.tcl`` finds every object by query on the release DEF. The
boundary cell is the driver behind any buffers of the ``scan_out`` pad's
core pin, its chain input is the one input whose source behind buffers is a
scan flop or lockup latch, the spare is the nearest ``sg13g2_mux2_1`` of a
group whose output is open and whose inputs are all tied, and the select
goes on the ``test_mode`` net, after its pad and any buffers, that has the
pin nearest to the spare.

=====  ===============================  ===========  =============  ===========
Chain  Chain end (flop)                 Boundary     Spare          Select net
=====  ===============================  ===========  =============  ===========
0      ``u_resampler/ground[1]``        ``_241_``    ``spare_18``,  ``net929``
                                                     30.4 um
1      ``u_line_port/rdata[0]``         ``_242_``    ``spare_26``,  ``net933``
                                                     170.8 um
2      ``u_line_port/rdata[26]``        ``_243_``    ``spare_17``,  ``net929``
                                                     175.0 um
3      ``u_tvg/rdata[8]``, behind a     ``_244_``    ``spare_10``,  ``net929``
       buffer                                        215.1 um
=====  ===============================  ===========  =============  ===========

All four boundary cells stand together near (850, 1757) um, and only group
18 has a spare multiplexer within 150 um of them, so three chains take one
from a group farther away. No cell is added, removed, moved or resized.

Routing is done in a scratch session read from the release DEF. Every net
that the change does not touch is turned into a special net whose wires are
fixed shapes, so that the router can neither move nor reroute it. The
fourteen changed nets are the four chain-end nets, the four new gated nets,
the two ``test_mode`` nets and the four groups' tie-low nets. The router
keeps the sound part of each changed net's wire and routes only what is
open, with new wire kept to Metal2 and Metal3. An incremental global route
is not used, because it takes the whole wire of every changed net off. The
routed changed nets are then spliced into the release DEF
(``eco/splice_def.py``), whose every other line stays as it is, and
``eco/finish.tcl`` extracts the layout and writes its netlist.

The GDS is the release GDS with the differences between the release's and
the change's merged layouts applied shape by shape (``eco/gds_patch.py``).
Metal fill is then redone only on the metal layers with changed shapes and
only within 10 um of them, with the release fill's sizes and distances, so
the base-layer fill, the seal ring and the fill of every other layer and area
stay as they are. ``eco/mask_diff.py`` compares the two GDS layer by layer.
The masks that differ are Via1, Metal2, Via2, Metal3, Via3 and Metal4. Via3
and Metal4 change at three places: two joints where the router tapped an
existing Metal4 wire, and a dead branch of ``rdata[0]`` to the old boundary
input that it removed. Metal1, Via4, Metal5 and the top metals and their
vias are unchanged, as are all base layers.

A group that gave its multiplexer to the change still counts as a tied-off
spare group through its other cells. The own spare check counts the given
multiplexer as a logic cell, which must be within 150 um of a remaining
spare like any other (Own sign-off checks chapter, section Spare cells).

Functional change of release 1.5
--------------------------------

Release 1.5 carries an RTL change into the release 1.4 layout: three block
timers a side, the header's ping number also taken at port block 0, and the
``ID`` and IDCODE revision 2 (Interface chapter). The RTL change is the patch
``eco/r15_rtl.patch``, applied by make to a copy of ``rtl/`` up to commit
158dff2; from commit 257a151 on, ``rtl/`` holds the patched files.

The netlist change is derived from the RTL difference. The patched RTL is
synthesized with the release settings (``make r15-synth``), and
``eco/graft.py`` compares that netlist with the release synthesis. Registers
and clock gates that only the patched netlist has are new, and
``eco/r15_changes.txt`` names the existing ones whose inputs the patch
changes (the block measurements, ``timer_running``, the timer's clock-gate
enable, ``reply_data[1:0]``, ``ping_first`` and ``identification[29:28]``).
The combinational cones that feed their inputs are copied from the patched
netlist back to registers, clock gates, pads and macros that both netlists
have, and the plan lists each copied cell with its connections. New
registers keep the patched synthesis's names, so the equivalence checks
pair them with the patched RTL's registers, and copied logic is named
``eco15_`` and its synthesis name. ``make eco2-plan-proof`` applies the plan
to the release synthesis and proves the result equal to the patched
synthesis.

``eco/functional.tcl`` applies the plan to the release 1.4 DEF. Every object
is found by query: a cone input is the net at the named pin of a cell that
both layouts have, a new clock gate takes the clock net of its sibling
gate's clock pin, and a new register takes its clock and reset nets from a
register of the same module on the same nets in the patched netlist. Each
new cell is first placed at the mean of the cells it connects to. The decap
and fill cells within 30 um of the new cells are taken out, every other cell
is held, and legalization places the new cells alone. Each new gated clock
then gets a buffer at each group of at most eight of its flops, fed by one
stronger buffer beside the gate (the gate's own output, driving the group
buffers over 200 um of wire, missed the own clock-pin slew limit with
0.51 ns at the slow corner in run R024), and the new logic is sized and buffered
against the slow corner with every cell and net of release 1.4 left
untouched. The decap and fill cells that no new cell covers are put back as
they were, and the gaps left are filled again with the release's decap and
fill cells.

The new scan flops go into the chains as runs, one clock branch a run, so
that the four chains end within one flop of each other. A run goes between
two flops of a chain that share a clock branch, nearest to the run's centre,
with a lockup latch (and its tie cell) at each end where the branches
differ, as the release stitch does.

Routing is done as for release 1.4, in a scratch session where every net
that the change does not touch is a fixed special net. The changed nets are
the new nets, the nets that gain or lose a pin, and the nets whose Metal1 or
Metal2 wires cross a new cell or a changed pin, which would shut its pins
in. A net whose pins changed loses its wire and is routed anew, and the
others keep their sound wires. New wire is routed on Metal2 to Metal5, with
vias down to the Metal1 pins. ``eco/splice_functional.py`` takes the added
and removed cells and the changed nets into the release 1.4 DEF, whose other
lines stay as they are.

The GDS is the release 1.4 GDS with the differences of the two merged
layouts applied, vias and standard cells included (``eco/gds_functional.py``),
and metal fill redone near the change on each metal layer that changes: the
fill elements within 10 um of the changed shapes and cells are taken out,
and the free area there is filled again with the release fill's sizes at
0.45 um spacing (the kit's fill space is 0.42 um), denser than the release
fill, since the change's wires leave less room there. With the release
fill's spacing, Metal2 fell under its 25% floor in one 800 um window
(24.77% in run R024, and 24.83% in R025 with only the elements within 1 um
of a changed shape taken out); the closer fill gives 25.61% there (R026).
The box that each element must find free holds the element and its space
on the right and top, as in the release fill, so that elements of two free
areas that meet at a corner keep the space (an element-only box gave seven
spaces of 0.415 um under the kit's extra rules, R026). Base-layer fill lies
outside the rows and stays.

=====================================================  =====================
Figure (ECO report, ``build/cinnabar_eco2``, R026)     Release 1.5
=====================================================  =====================
cells added                                            768
of which scan flops, clock gates, clock buffers        70, 4, 16
of which lockup latches and their tie cells            8, 6
of which logic (copied cones and the repair's cells)   664
decap and fill cells that gave way                     1,300 (13,637 um2)
decap and fill cells placed in the gaps again          569
release cells moved, removed or resized                0
nets routed or rewired (frozen check: wires changed)   1,932 (1,299)
scan chain lengths before and after                    1,070, 1,071, 1,070,
                                                       1,070 and 1,087,
                                                       1,088, 1,088, 1,088
=====================================================  =====================

The new flops are 32 timer bits and two valid bits a side and the two
``blk_unstaged`` pulses. The runs of timer flops lie in the regs unit near
(1,300 to 1,600, 1,310 to 1,820) um; two of the four chains have no link
near it, so their runs hang 223 and 551 um from their chain's link, each
behind a lockup latch at its source. The masks that differ from release 1.4
are Activ, GatPoly, Cont, pSD, NWell, Metal1 to Metal5 and Via1 to Via4,
with the metal fill of Metal1 to Metal5. TopVia1, TopMetal1, TopVia2,
TopMetal2 and their fill, the Activ and GatPoly fill and the seal ring are
unchanged (``make eco2-mask-diff``).

Release 2.0: the 130 MHz grade
------------------------------

The grade is a first layout of release 1.5's function at 7.692 ns, built by
the grade's own copy of the flow (``flow/g130/``, ``make g130-gds``); the
release 1.3 to 1.5 flow stays as it is, so those releases rebuild unchanged.
Outline, pad ring, pad map, macro plan, power grid, halos and channel are
release 1.3's, and so is the core sizing (51.9% expected utilization). The
macro plan already serves the grade's long paths: the bank quad stands
around the crossbar channel with its pins facing it, the twiddle memory at
the channel's west mouth and the replica under pair B both face the
multipliers, the staging memories face the sample input on the west edge,
and the line memories and the gain curve line the north and east edges
beside the resampler and the tracker.

Three things differ from release 1.3's flow.

* Read registers at the macro pins. Before global placement, each SRAM's
  read data register and the clock gate that loads it go into a region just
  outside the macro's halo in front of its data pins, 20 um deep and as long
  as the pin row (``flow/g130/place.tcl``). ``make g130-macro-report`` gives,
  for every macro on the stitched placement, the distance from each data pin
  to the register at the end of its latest path and that path's slack.
* SRAM clocks ahead of their read registers. The tree builder hung the
  macros' clock pins on its deepest leaves and clocked the replica 0.4 ns
  after its read register, so the 6.8 ns read at the slow corner missed setup
  once routed. After the tree is built, each SRAM's clock pin is fed by its
  own ``sg13g2_buf_4`` from the clock pin of its read register's clock gate,
  and the leaf buffers that drove the macro alone are removed
  (``flow/g130/cts.tcl``). The macro then clocks ahead of its read
  register by the gate and the gated branch below it: the 512-deep reads
  keep +0.98 to +1.04 ns at the slow corner, and the paths into the macros
  +2.87 ns (run R030).
* The ``scan_out`` gate. The scan stitch (``flow/g130/scan_stitch.tcl``)
  adds a ``sg13g2_mux2_1`` per chain beside the ``scan_out`` boundary cell:
  ``test_mode`` selects between the tie-low net that synthesis left on the
  boundary cell's core input and the chain end, so the pad stays 0 outside
  test mode and the boundary register still drives it in EXTEST. This is the
  logic of release 1.4's spare gate, placed and routed as part of a first
  layout.

The design review table (rows R7-1 and R7-2) gives the runs that led to the
second and third of these.

Release 2.1: the grade on release 1.5's die
-------------------------------------------

Speed grades of one part share its package and bond diagram, so the grade's
pads and bond pads sit where release 1.5's do. Release 2.0 sized its core
from its own netlist by release 1.3's rule and came out at 2,385 um, with
every pad up to 3.5 um from its release 1.5 place (Design review chapter,
R7-6). From release 2.1 the grade's floorplan (``flow/g130/floorplan.tcl``)
takes the die side as an input, ``die_side`` in ``flow/g130/settings.tcl``:
2,378 um, the part's. The core follows from it: the die less the seal
offset, bond pad, pad cell and core ring space (355 um a side), starting on
the first site and row at or beyond that margin and ending on the last one
within it, 1,667.52 by 1,666.98 um. The floorplan prints the utilization
against the 52% target (52.3% with the repair's expected growth) and stops
if the core is narrower than the macro plan (1,624.74 um) or if the cells
would need more of the free area than the placer's density (62%; they need
30%); it also stops if the pads do not fit the die. ``make
g130-floorplan-fit-fails``, part of ``make ci``, runs the floorplan with a
die of 2,100 um, with one of 2,200 um and with the placer's density at 20%,
and requires each to stop with its own message. Pads, bond pads and corner
cells are placed on the die as before, so
they land at release 1.5's coordinates, and the seal ring is drawn from the
same die size.

``make g130-pad-map-placed`` compares the placed layout's pad map with
release 1.5's (``doc/pad_map.rst``) in ``make ci``, and ``make
g130-pad-map-check`` the final layout's in ``make signoff``; both hold the
name, order, cell, boundary cells and the coordinates of every pad and bond
pad. ``make g130-pad-map-selftest`` shows the comparison failing on a copy
of the placed layout with ``u_pad_clk`` moved by one pad site (1 um), and
naming that pad alone (run R034).

One step of the flow is new. The ECO stage, on the extracted tree, sized
clock buffers up where their pins exceeded 0.28 ns, but a buffer at the
largest size was left as it was, and in release 2.1's first layout the BIST
clock's root buffer drove 2.4 mm of wire round the bank quad at 0.441 ns
(run R035). Such a net is now split: a twin beside the buffer, on the same
input, takes the nearer half of its loads along the wider axis, and the
farther half hangs on a repeater at its own centre, reached through a
second repeater halfway (``flow/g130/eco.tcl``; Design review chapter,
R8-1).

The rest of the flow is release 2.0's. The layout was judged by path group
at placement and after global route against release 2.0 (run R034): the
multipliers, release 2.0's worst group at placement (-0.507 ns with ideal
clocks), place at +0.240 ns, global route leaves no overflow, and sign-off
timing of the routed layout gives +0.667 ns at slow against release 2.0's
+0.602 ns.
