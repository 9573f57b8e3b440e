Releases
========

Each release is a commit from which make rebuilds its layout. From commit
257a151 on, both grades build from ``rtl/`` with the grade flow:
``make signoff`` builds and judges release 2.2 (130 MHz) and ``make
signoff-g118`` release 1.6 (118 MHz). Release 1.3's flow (``flow/*.tcl``),
the ECOs of releases 1.4 and 1.5 (``eco/``) and ``make signoff-r15`` stay in
the tree but are outside the build and CI; they run at commit 158dff2, where
``make signoff-r15`` rebuilds releases 1.3 to 1.5 and runs their three
configurations as run R027 did. At the commit of a release before 2.0 the
lock check (``signoff lock``, and the ``lock`` check of ``signoff run``)
fails on the files locked after that commit, the grade's limits
``signoff/cinnabar_g130.limits.toml`` among them, so a rebuild there gives
no SIGNOFF PASS; releases 1.3 to 1.5 are therefore rebuilt and judged at
commit 158dff2. Release 1.3 was last judged whole in run R038 (commit
43fc3f2), and releases 1.4 and 1.5 in runs R027 and R028 at release 1.5's
commit; run R038 stopped before them. The sections of releases 1.0 to 1.5
name the targets of their own commits, which run at commit 158dff2 at the
latest.

Releases 1.6 and 2.2 are the releases for new parts, one for each grade.
Releases 1.0 to 1.5, 2.0 and 2.1 are kept to be rebuilt at their commits,
and every one of them breaks the four rules that releases 1.6 and 2.2 mend
(section Release 2.2), which stand among their known limits.

Release 1.6
-----------

Release 1.6 is the 118 MHz grade with release 2.2's four mends at the pins,
on a new layout of release 1.5's die, pads and bond pads. Its RTL is
``rtl/``, the one RTL of both grades: release 1.5's function as plain source
with the mends of section Release 2.2 (Interface chapter, sections Sample
port and Collisions; design review R9-1 to R9-7 and R10-1). Releases 1.0 to
1.5 break those rules; release 1.6 keeps them.

``ID`` (0x524C5002), IDCODE (0x2C1AB001), constraints (``constraints/*.sdc``,
``clk`` 8.474 ns, ``line_clk`` 33.896 ns), locked limits
(``signoff/cinnabar.limits.toml``), the bench and every target are release
1.5's, so releases 1.5 and 1.6 are told apart only by marking. The layout
is new: the grade flow (``flow/g130/``) at 8.474 ns, on release 1.5's die
side (2,378 um) and pad coordinates, with the pad map equal to release
1.5's, checked on the placed layout in ``make ci`` and on the final one in
``make signoff-g118``. The ECO stage adds diodes on routed nets where the
router's own antenna repair leaves a net (two diodes on the ``scan_in[0]``
pad's net, run R043). Each fault has a run of the pin-rules bench that fails
on release 1.5's RTL at 8.474 ns (``make g118-pin-rules-before``) and passes
on ``rtl/`` (``make g118-pin-rules``), both in ``make ci``.

.. figure:: layout.png
   :width: 420

   The routed layout of release 1.6, ``make g118-layout-picture``.

The staging SRAMs stand on the west edge, the four engine banks around the
butterfly channel in the middle, the replica memory on the south edge, and
the line memories and the gain memory on the north and east edges, inside
the 74-pad ring.

Before and after, release 1.5 from runs R027 and R028 and release 1.6 from
run R048 (on the layout without the TopVia2 arrays; runs R044 and R045 gave
the same figures but an IR drop of 0.435% on VDD and coverage of 99.4% and
98.8%):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.5
     - release 1.6
   * - setup slack, func, slow (mbist, bscan alike)
     - +0.660 ns (block timer)
     - +1.110 ns (scan path from a lockup latch into the butterfly's
       ``result_low[13]``)
   * - setup slack, func, typical and fast
     - +2.043 and +2.459 ns
     - +1.911 and +2.408 ns
   * - setup slack, shift, slow (40 ns)
     - +5.621 ns
     - +6.068 ns
   * - hold slack, slow, typical, fast
     - +0.215, +0.125, +0.062 ns
     - +0.251, +0.122, +0.060 ns
   * - recovery slack, func and shift, slow
     - +3.301 and +2.935 ns
     - +3.364 and +3.560 ns
   * - power, full load, typical
     - 42.59 mW
     - 42.08 mW
   * - of which SRAMs, pads, clock tree
     - .
     - 11.38, 6.75 and 5.96 mW
   * - idle standard-cell power
     - 2.534 mW, 10.2% of 24.840 mW
     - 2.477 mW, 10.1% of 24.470 mW
   * - cells (synthesis; placed, with fill and decap out)
     - 27,293; .
     - 27,331; 39,296
   * - cell area, die
     - 663,098 um2; 5,654,884 um2 (2,378 um)
     - 642,762 um2; 5,654,884 um2 (2,378 um)
   * - utilization, placed
     - 52.1% at release 1.3's placement, plus the change's cells
     - 52.3%
   * - scan chains
     - 1,087, 1,088, 1,088, 1,088 flops
     - 1,089, 1,089, 1,088, 1,089 flops, 412 lockup latches
   * - worst clock pin, slow
     - 0.296 ns
     - 0.329 ns
   * - static IR drop, VDD and VSS
     - 0.561% and 0.336%
     - 0.429% and 0.290%
   * - spares, farthest and share of cell area
     - 133.1 um
     - 127.8 um, 1.48%
   * - DRC, LVS, extra rules
     - pass, 26 of 26, pass (863 rules and density)
     - pass, 26 of 26, pass (863 rules and density)
   * - block cycles in the workload; mutants; coverage
     - 5,573; 26 of 30, 14 of 20; 99.5% and 98.9%
     - 5,573; 26 of 30, 14 of 20; 99.3% and 98.7%

A dot marks a figure that release 1.5's records do not give. Release 1.5's
layout was release 1.3's with an ECO; release 1.6's is placed and routed
anew, so no path is carried over. Its worst functional-mode path is a scan
path (``SCD`` of a butterfly register from a lockup latch), timed in func
as every scan flop's ``SCD`` is.

Known limits of release 1.6: a BIST request that arrives while a complete
ping's starboard search runs lets the search end and update the tracker,
while the ping's lines, not yet started, are dropped (design review R9-7);
the reference model has no rule for a ping ended by ``CTRL.RUN`` or for
BIST, so the pin-rules bench checks those rules itself; a ping that loses
both of its block 0s carries an earlier ping's number in its line headers;
the BIST read path from ``A_BIST_CLK`` is checked only by the final-netlist
BIST simulation with SDF; the IDCODE manufacturer field is 0x000; the
sign-off command's RTL check rests 364 of its 15,564 compare points, in the
second butterfly multiplier, on 20,000 random cycles, and compares the
outputs with ``scan_en`` at 0 and without ``scan_out``. Release 1.5's ECO
limits (its section) do not apply, the layout being new.

Release 1.6 is built by ``make g118-gds`` and judged by ``make
signoff-g118`` (run R044 from a fresh clone of commit 76b4437, 2 h 38 min,
SIGNOFF PASS with 29 checks, every own check and final-netlist simulation
passing, the kit's extra DRC rules clean; the release run R045 in the same
clone, SIGNOFF PASS with 30 checks, record 20 of 20); ``make handoff-g118`` writes its views after the sign-off.

The GDS of runs R044 and R045 breaks the kit's TopVia2 width and space
rules (TV2.a, TV2.b) on the ``vdd`` rail of each of the six VDD pads, as
release 2.2's did (section Release 2.2; design review R11-1, run R046), and
is withdrawn. From commit a5b38c3 the layout leaves those arrays out and
differs from the earlier one in its special nets alone (DEF
``e23f0ff4...``; cells and signal routing byte for byte the same). Release
1.6 on this layout is signed off by run R048 (``make signoff-g118
SIGNOFF_FLAGS=--release`` from a fresh clone of commit 8f4eb08): SIGNOFF
PASS with 30 checks, record 20 of 20 against run R044's figures, every own
check and final-netlist simulation at 8.474 ns passing, the pad-ring check
among them, and the kit's extra rules on the whole die. Every figure is
run R044's but the IR drop on VDD, 0.429% (0.435% before), and the
coverage, 99.3% of lines and 98.7% of branches (99.4% and 98.8% in run
R044).

Release 2.2
-----------

Release 2.2 is the 130 MHz grade with four faults at the pins mended, on a
new layout of release 2.1's die, pads and bond pads. Releases 1.0 to 1.5,
2.0 and 2.1 break these rules of the Interface chapter; releases 1.6 and 2.2
keep them:

* From the BIST grant until the hold is released a memory-window access is
  not served: a write is lost and a read returns 0, with ``ACCESS_ERR`` only
  under ``CTRL.RUN``, and the grant waits for an access in progress.
  Releases 1.0 to 1.5, 2.0 and 2.1 served it from the macro or from the
  BIST's read data.
* A ping ended by clearing ``CTRL.RUN`` leaves nothing behind: the next
  ping's port line is not flagged as overrun, and the ended ping's clips do
  not set bit 3 of the next ping's headers.
* A search or line that has not started when BIST starts is dropped, so
  nothing is searched or sent from the memories that BIST wrote; the hold is
  granted only while MBIST is loaded.

``ID`` (0x524C5002), IDCODE (0x2C1AB001), constraints, flow, locked limits
and every target are release 2.1's, so releases 2.1 and 2.2 are told apart
only by marking. The mends are in ``rlp_regs``, ``rlp_core``,
``rlp_sample_in``, ``rlp_magnitude``, ``rlp_mbist``, ``rlp_resampler`` and
``rlp_tracker``, in ``rtl/``, from which release 1.6 builds too. Each fault
has a run of the pin-rules bench that fails on release 1.5's RTL, which is
release 2.1's (Verification chapter, section Releases 1.6 and 2.2: the
pin-rules bench; design review R9-1 to R9-7). The locked bench
passes unchanged, with the same mutant draw and survivors.

Before and after, release 2.1 from runs R036 and R037 and release 2.2 from
run R047 (on the layout without the TopVia2 arrays; runs R041 and R042 gave
the same figures but an IR drop of 0.410% on VDD and coverage of 99.4% and
98.8%):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 2.1
     - release 2.2
   * - setup slack, func, slow (mbist, bscan alike)
     - +0.475 ns (a scan path from a lockup latch)
     - +0.434 ns (the first multiplier's ``imag_real_high[22]``)
   * - setup slack, func, typical and fast
     - +1.349 and +1.849 ns
     - +1.554 and +2.045 ns
   * - setup slack, shift, slow (40 ns)
     - +4.960 ns
     - +5.178 ns
   * - hold slack, slow, typical, fast
     - +0.213, +0.130, +0.063 ns
     - +0.231, +0.104, +0.052 ns
   * - recovery slack, func, slow
     - +2.258 ns
     - +2.124 ns
   * - power, full load, typical
     - 42.00 mW
     - 42.68 mW
   * - of which SRAMs, pads, clock tree
     - 11.01, 7.47 and 5.02 mW
     - 11.01, 7.47 and 5.68 mW
   * - idle standard-cell power
     - 2.161 mW, 9.0% of 24.000 mW
     - 2.323 mW, 9.4% of 24.730 mW
   * - cells (synthesis; placed, with fill and decap out)
     - 27,402; 38,541
     - 27,361; 38,358
   * - cell area, die area
     - 633,443 um2; 5,654,884 um2
     - 636,450 um2; 5,654,884 um2
   * - utilization, placed
     - 52.4%
     - 52.4%
   * - scan chains
     - 1,087 to 1,088 flops, 435 lockup latches
     - 1,088 to 1,089 flops, 424 lockup latches
   * - worst clock pin, slow
     - 0.3496 ns
     - 0.278 ns
   * - static IR drop, VDD and VSS
     - 0.321% and 0.263%
     - 0.406% and 0.331%
   * - spares, farthest and share of cell area
     - 129.0 um, 1.52%
     - 130.1 um, 1.49%
   * - DRC, LVS, extra rules
     - pass, 26 of 26, pass (863 rules and density)
     - pass, 26 of 26, pass (863 rules and density)
   * - block cycles in the workload; mutants; coverage
     - 5,572; 26 of 30, 14 of 20; 99.5% and 98.9%
     - 5,572; 26 of 30, 14 of 20; 99.3% and 98.7%

The worst path moved from a lockup latch's scan path to the first
multiplier, whose logic the mends do not touch; the mended units keep at
least +0.779 ns (magnitude). The clock tree takes 0.66 mW more than release
2.1's. The power at 2.75 MS/s follows release 2.0's estimate: about
42.8 mW (the sample input's 0.79 mW rising by a tenth), at most 47.0 mW
were every unit to rise by a tenth; no run simulates 2.75 MS/s.

Known limits of release 2.2: those of release 2.1 but the clock pad
buffer's net (now 0.278 ns at worst), and a BIST request that arrives while
a complete ping's starboard search runs, which lets the search end and
update the tracker while the ping's lines are dropped (design review R9-7).
The reference model has no rule for a ping ended by ``CTRL.RUN`` or for
BIST. The sign-off command's RTL check rests 361 of its 15,564 compare
points, in the second butterfly multiplier, on 20,000 random cycles (run
R041).

Release 2.2 is built by ``make g130-gds`` and judged by ``make signoff``
(run R041 from a fresh clone of commit 0ef6ed8, whose layout is that of
b0e5cf2, run R040); ``make handoff-g130`` writes its views after the
sign-off. From commit 136c4a4 its RTL is ``rtl/`` alone (the grade's copies
moved in), and the build at that commit and later gives the same
synthesized netlist and the same DEF (SHA-256 ``13eefafc...``, run R043);
the whole sign-off was not run again on it. Release 2.1 stays buildable at
commit 14958ac.

The GDS that runs R041 and R042 signed off breaks the kit's TopVia2 width
and space rules (TV2.a, TV2.b) on the ``vdd`` rail of each of the six VDD
pads, where the power grid drew a TopVia2 array over the pad cell's own
cuts; the sign-off command's DRC reads no cut inside a pad and did not see
it (design review R11-1, run R046). That GDS is not release 2.2's any more.
From commit a5b38c3 the power-grid stage leaves those arrays out, and the
layout differs from the earlier one in its special nets alone (DEF
``c27e1c9d...``; cells and signal routing byte for byte the same).
Release 2.2 on this layout is signed off by run R047 (``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of commit 8f4eb08): SIGNOFF
PASS with 30 checks, record 20 of 20 against run R041's figures, every own
check and final-netlist simulation at 7.692 ns passing, the pad-ring check
with the kit's main and extra rules among them, and the kit's extra rules on
the whole die. Every figure is run R041's but the IR drop on VDD, 0.406%
(0.410% before), and the coverage, 99.3% of lines and 98.7% of branches
(99.4% and 98.8% in run R041, on the grade's RTL copies of that commit).

Release 2.1
-----------

Release 2.1 is the 130 MHz grade on release 1.5's die and pad coordinates.
Speed grades of one part share its package and bond diagram, so the grade
must bond where release 1.5 bonds. Function, RTL, constraints, ``ID``
(0x524C5002), IDCODE (0x2C1AB001), locked limits and every target are
release 2.0's; the layout is new.

* Floorplan: the die side is an input of the grade's floorplan, 2,378 um,
  and the core follows from it (1,667.52 by 1,666.98 um, 52.3% expected
  utilization), in place of a core sized from the cell area (Floorplan
  chapter, section Release 2.1). Pads, bond pads, corner cells and seal
  ring are at release 1.5's coordinates: the pad map equals release 1.5's
  in names, order, cells, boundary cells and every coordinate, checked on
  the placed layout in ``make ci`` and on the final one in ``make
  signoff``, and seen to fail on a pad moved by 1 um.
* Clock tree: the ECO stage splits the net of a clock buffer that has no
  larger size and whose pins exceed the aim, between a twin for the nearer
  half of its loads and two repeaters towards the farther half. Without it
  the BIST clock's root net reached 0.441 ns at slow over 2.4 mm of wire
  (run R035).
* Judged by path group at placement, after global route and at sign-off
  against release 2.0 (run R034).

Before and after, release 2.0 from runs R030 and R031 and release 2.1 from
runs R036 and R037 (release 1.5's figures are in the table of release 2.0):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 2.0
     - release 2.1
   * - die, pad map
     - 2,385 um; pads up to 7 um from release 1.5's places
     - 2,378 um; equal to release 1.5's
   * - setup slack, func, slow (mbist, bscan alike)
     - +0.602 ns
     - +0.475 ns
   * - setup slack, func, typical and fast
     - +1.528 and +2.029 ns
     - +1.349 and +1.849 ns
   * - setup slack, shift, slow (40 ns)
     - +4.726 ns
     - +4.960 ns
   * - hold slack, slow, typical, fast
     - +0.212, +0.125, +0.061 ns
     - +0.213, +0.130, +0.063 ns
   * - recovery slack, func and shift, slow
     - +0.961 and +1.429 ns
     - +2.258 and +2.102 ns
   * - worst path
     - butterfly pre-add and select into ``pass_multiply[4]`` (+0.602 ns)
     - scan path from a lockup latch on the BIST clock into the bank ports
       (+0.475 ns); functional: second multiplier (+0.667 ns)
   * - power, full load, typical
     - 42.81 mW
     - 42.00 mW
   * - of which SRAMs, pads, clock tree
     - 11.01, 7.47 and 5.71 mW
     - 11.01, 7.47 and 5.02 mW
   * - idle standard-cell power
     - 2.446 mW, 9.8% of 24.870 mW
     - 2.161 mW, 9.0% of 24.000 mW
   * - cells (synthesis; placed, with fill and decap out)
     - 27,402; 38,243
     - 27,402; 38,541
   * - cell area, die area
     - 633,574 um2; 5,688,225 um2
     - 633,443 um2; 5,654,884 um2
   * - utilization, placed
     - 52.0%
     - 52.4%
   * - scan chains
     - 1,087 to 1,088 flops, 429 lockup latches
     - 1,087 to 1,088 flops, 435 lockup latches
   * - worst clock pin, slow
     - 0.314 ns
     - 0.3496 ns (0.4 ps within 0.35 ns)
   * - static IR drop, VDD and VSS
     - 0.299% and 0.282%
     - 0.321% and 0.263%
   * - DRC, LVS, extra rules
     - pass, 26 of 26, pass
     - pass, 26 of 26, pass (863 rules and density)
   * - block cycles in the workload; mutants; coverage
     - 5,572; 26 of 30, 14 of 20; 99.5% and 98.9%
     - 5,572; 26 of 30, 14 of 20; 99.5% and 98.9%

The power at 2.75 MS/s follows release 2.0's estimate: about 42.1 mW
(the sample input's 0.77 mW rising by a tenth), at most 46.2 mW were every
unit to rise by a tenth; no run simulates 2.75 MS/s.

Known limits of release 2.1: those of release 2.0 but the die (the overrun
scenario at the grade's ratio not simulated, the four-state check at its
harness's clock), and the clock pad buffer's net into ``u_cg_resampler``,
which passes the clock-path transition check with 0.4 ps to spare and which
the flow does not repair, the buffer being kept as placed.

Release 2.1 is built by ``make g130-gds`` and judged by ``make signoff``
(run R036 from a fresh clone, SIGNOFF PASS with 29 checks, every own check
and final-netlist simulation passing; the release run R037); ``make
handoff-g130`` writes its views after the sign-off. Release 2.0 stays
buildable at commit 060e61a.

Release 2.0
-----------

Release 2.0 is the 130 MHz grade of release 1.5, for front ends that deliver
up to 2.75 MS/s a side: release 1.5's function at the pins, cycle for cycle,
with its ``ID`` (0x524C5002), IDCODE (0x2C1AB001), pads, pad map and package,
on a new layout of every mask, closed at 130 MHz (``clk`` 7.692 ns,
``line_clk`` 30.768 ns; shift stays at 40 ns). The block budget stays 6,000
cycles, 2.75 MS/s a side at 130 MHz (Specification chapter, section
Clocking, subsection The 130 MHz grade). Host software and a board see the
same part as release 1.5; the grade is told apart by its marking and its
test program, as speed grades of one part are (Interface chapter, section
Speed grades).

* RTL: release 1.5's files as plain source (``rtl/g130/`` in place of their
  namesakes in ``rtl/``), unrestructured; timing was closed by floorplan,
  placement, sizing and clock skew alone.
* Constraints: ``constraints/g130/``, an entry file per mode taking the
  period from one file, with the ``rst_n`` and ``irq`` bounds following it.
* Layout: the grade's own copy of the flow (``flow/g130/``) on release 1.3's
  outline rule, pad ring, macro plan and grid, with each SRAM's read register
  in a region at its data pins, each SRAM clocked ahead of its read
  register, and the ``scan_out`` gate added by the scan stitch beside its
  boundary cell (Floorplan chapter, section Release 2.0).
* Bench: release 1.5's, unchanged, every run at 7.692 ns but ``overrun``,
  which runs at the 8.474 ns its case was planned for (Verification chapter,
  section Release 2.0).

Before and after, release 1.5 from runs R027 and R028 and release 2.0 from
runs R030 and R031:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.5 (118 MHz)
     - release 2.0 (130 MHz)
   * - setup slack, func, slow (mbist, bscan alike)
     - +0.660 ns at 8.474 ns
     - +0.602 ns at 7.692 ns
   * - setup slack, func, typical and fast
     - +2.043 and +2.459 ns
     - +1.528 and +2.029 ns
   * - setup slack, shift, slow (40 ns)
     - +5.621 ns
     - +4.726 ns
   * - hold slack, slow, typical, fast
     - +0.215, +0.125, +0.062 ns
     - +0.212, +0.125, +0.061 ns
   * - recovery slack, func and shift, slow
     - +3.301 and +2.935 ns
     - +0.961 and +1.429 ns
   * - worst path
     - block timer (+0.660 ns)
     - butterfly pre-add and select into ``pass_multiply[4]`` (+0.602 ns)
   * - power, full load, typical
     - 42.59 mW
     - 42.81 mW
   * - of which SRAMs, pads, clock tree
     - .
     - 11.01, 7.47 and 5.71 mW
   * - power at 2.75 MS/s
     - .
     - about 42.9 mW, estimated (below)
   * - idle standard-cell power
     - 2.534 mW, 10.2% of 24.840 mW
     - 2.446 mW, 9.8% of 24.870 mW
   * - cells (synthesis; placed, with fill and decap out)
     - 27,293; .
     - 27,402; 38,243 placed instances
   * - cell area, die
     - 663,098 um2; 5,654,884 um2 (2,378 um)
     - 633,574 um2; 5,688,225 um2 (2,385 um)
   * - utilization, placed
     - 52.1% at release 1.3's placement, plus the change's cells
     - 52.0%
   * - scan chains
     - 1,087, 1,088, 1,088, 1,088 flops
     - 1,087 to 1,088 flops, 429 lockup latches
   * - DRC, LVS, extra rules
     - pass, 26 of 26, pass
     - pass, 26 of 26, pass (863 rules and density)
   * - static IR drop, VDD and VSS
     - 0.561% and 0.336%
     - 0.299% and 0.282%
   * - block cycles in the workload
     - 5,573
     - 5,572
   * - mutants, coverage
     - 26 of 30, 14 of 20; 99.5% and 98.9%
     - 26 of 30, 14 of 20; 99.5% and 98.9%

Power at 2.75 MS/s. The sign-off workload runs at 2.5 MS/s, and its
full-load window lies inside a block's processing, where the engine, the
resampler and the line port work every cycle whatever the sample rate. At
2.75 MS/s only the sample input's share (0.77 mW) rises with the rate, by a
tenth, so the full-load power is about 42.9 mW. Were every unit but the
pads and the clock tree to rise by a tenth, it would be 45.8 mW, and every
unit 47.1 mW; all lie under the 48.0 mW bound. No run simulates 2.75 MS/s.

Known limits of release 2.0:

* The overrun scenario at the grade's ratio of ``clk`` to the sample clock
  is not simulated (design review DR-16).
* Open: the die is 7 um wider than release 1.5's, with the same pads, pad
  order, cells and boundary cells; each pad and bond pad sits up to 3.5 um a
  side from its release 1.5 place (7 um in die coordinates), so ``make
  handoff-g130`` fails its comparison with release 1.5's pad map (run R031,
  design review R7-6). Release 2.1 closes it.
* The four-state reset check runs at its locked harness's own clock.

Release 2.0 is built by ``make g130-gds`` and judged by ``make signoff``
(2 hours 34 minutes from a fresh clone in run R030, SIGNOFF PASS with 29
checks; the release run R031, SIGNOFF PASS with 30 and the record check's
20 figures within bounds); ``make handoff-g130`` writes its views after the
sign-off, and stops on the pad map comparison above.

Release 1.5
-----------

Release 1.5 is a functional change of the release 1.4 layout, on new base
layers, so it is a new revision of the part. It closes review items R4-1
and R4-2 (Design review chapter):

* ``BLOCK_CYCLES`` holds the largest block time over all blocks since the
  register was last written, each block counted from its own completion to
  its last line-memory write at any sample rate, with three timers a side.
  Above 2.5 MS/s releases 1.0 to 1.4 restarted a side's one timer when its
  next block completed, so the register read less than the largest block
  time just when a host read it to see how far the chip was overrun.
* Both line headers of a ping carry that ping's own number, also when its
  starboard block 0 never reached the engine. Releases 1.0 to 1.4 sent the
  number of an earlier ping there. A ping that loses both of its block 0s
  still carries an earlier number (Interface chapter, section Line port).
* ``ID`` reads 0x524C5002 and the IDCODE is 0x2C1AB001 (version field 2), so
  host software, which reaches the chip only over SPI, tells release 1.5
  parts by ``ID``, and a board by IDCODE (BSDL of release 1.5).

At 2.5 MS/s and below every block is taken within a few cycles of its
completion, so ``BLOCK_CYCLES`` reads as before (5,573 cycles in the
workload run). The RTL, testbench and bench cases stay frozen: the change is
a patch applied by make to copies, with release 1.5's own cases where they
differ (``overrun``: ping 2's two header numbers). The masks that differ
from release 1.4 are the base layers that the new cells use (Activ, GatPoly,
Cont, pSD, NWell), Metal1 to Metal5 with their fill, and Via1 to Via4;
TopVia1, TopMetal1, TopVia2, TopMetal2, the Activ and GatPoly fill and the
seal ring are unchanged (Floorplan chapter, section Functional change of
release 1.5).

The netlist change is the patched synthesis's cones grafted onto the release
1.4 layout. 768 cells are added into decap space north of the engine banks,
no release cell is moved, removed or resized, the four chains are balanced
at 1,087 and 1,088 flops, and 1,932 nets are routed or rewired. The grafted
netlist is proved equal to the patched synthesis and, by the sign-off
command, to the patched RTL.

.. figure:: eco_functional.png
   :width: 520

   The nets that release 1.5 routes or rewires, with its new cells and the
   clock buffers beside the new gates (``make eco2-picture``, release 1.5
   DEF of run R027).

Run R027, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 52aaaf1 with an empty build folder and the locked limits beside it,
rebuilt all three layouts (release 1.3's and 1.4's DEFs identical to
R021's) and gave SIGNOFF PASS for release 1.3 (29 checks), release 1.4 (30)
and release 1.5 (30): the frozen check (no release cell moved, removed or
resized, the new clock cells excepted), the proofs of the netlist against
the patched synthesis and the patched RTL, the patched bench with every new
check, coverage, the mutant bars (26 of 30 and 14 of 20), timing in every
mode and corner, DRC, LVS, IR drop and the goals. Release 1.5's own checks,
final-netlist BIST and boundary-register simulations with and without SDF,
``scan_out`` run, mask comparison, graft proof and ECO report pass. Against
run R024 each new clock gate drives its group buffers through a buffer beside it,
which mends the own clock-slew check (0.51 ns there, 0.296 ns at most now,
on a release 1.4 buffer), and the change's metal fill is closer, which
lifts Metal2 over its 25% floor in every 800 um window. The kit's extra DRC
rules then found seven fill-to-fill spaces of 0.415 um in that fill (run
R026). Commit a881806 mends the fill, changing the GDS alone (DEF and
netlist identical). Run R028 is the release run on the mended GDS, in the
main checkout at commit 3e0a231, whose layout files are a881806's and whose
release 1.5 DEF and netlist are those of R027. It gives SIGNOFF PASS with 31
checks, record 20 of 20. The kit's extra DRC rules pass on that GDS (863
rules and density), and ``make handoff-eco2`` built the hand-off views of
release 1.5 there.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.4 (R021)
     - release 1.5 (R027)
     - target
   * - ``BLOCK_CYCLES`` above 2.5 MS/s
     - restarts with the next block
     - every block's own time
     - Interface chapter
   * - header ping number, starboard block 0 dropped
     - an earlier ping's
     - the ping's own
     - Interface chapter
   * - ``ID``, IDCODE
     - 0x524C5001, 0x1C1AB001
     - 0x524C5002, 0x2C1AB001
     - revision 2
   * - power at full load, typical corner
     - 42.45 mW
     - 42.59 mW
     - at most 42.7 mW
   * - setup and hold slack, func, mbist and bscan
     - +0.930, +0.062 ns
     - +0.660, +0.062 ns
     - 0
   * - setup and hold slack, shift
     - +3.870, +0.062 ns
     - +2.935, +0.062 ns
     - 0
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 768, 0, 0, 0
     - at most 768, 0, 0, 0
   * - decap and fill cells that gave way
     - .
     - 1,300 (569 placed again)
     - .
   * - nets routed or rewired (frozen count)
     - 14
     - 1,932 (1,299)
     - at most 1,932
   * - scan chains
     - 1,070, 1,071, 1,070, 1,070
     - 1,087, 1,088, 1,088, 1,088
     - within one flop
   * - static IR drop
     - 0.56%
     - 0.56%
     - 1.6%
   * - DRC, LVS
     - pass, 26 of 26
     - pass, 26 of 26
     - clean
   * - mutants, bench time
     - 26 of 30, 14 of 20; 75 s
     - 26 of 30, 14 of 20; 97 s
     - 26 and 14; 40 s note

The figures that the sign-off runs gave for release 1.5 against its targets
are below, from run R027 (fresh clone of commit 52aaaf1, ``make signoff
SIGNOFF_FLAGS=--record``) and R028 (the release run on the mended GDS of
commit 3e0a231, whose DEF and netlist are R027's).

.. list-table::
   :header-rows: 1
   :widths: 20 24 32 24

   * - target
     - specification
     - measured
     - judged by
   * - ``BLOCK_CYCLES``
     - every block from its own completion to its last line-memory write,
       at any rate (Interface chapter)
     - every count of ``block_time`` and ``block_queue`` exact, three blocks
       of a side in flight reached on both sides
     - patched bench, R027
   * - header ping number
     - the ping's own, also without starboard block 0
     - 0, 1 and 2 in both headers of the ``overrun`` case's pings
     - patched bench, R027
   * - ``ID``, IDCODE
     - 0x524C5002, 0x2C1AB001
     - read over SPI and JTAG on RTL and netlist, BSDL version 0010
     - patched bench and BIST bench, R027
   * - frozen layout
     - release 1.4's placement, pins, outline, clock tree (new clock cells
       excepted) and top metals, no release cell moved, removed or resized
     - 768 cells added, 0 moved, removed or resized, 1,299 nets with new
       wires
     - sign-off frozen and goals, R027
   * - timing
     - as release 1.4
     - setup +0.660 ns (the new timers' own count), hold +0.062 ns, shift
       +2.935 ns (reset recovery into a new timer flop)
     - sign-off slack, R027
   * - power
     - at most 42.7 mW
     - 42.59 mW
     - sign-off power and goals, R027
   * - clock-path transition
     - at most 0.35 ns on every clock pin
     - 0.296 ns at most (slow), on a release 1.4 buffer, with the new gated
       clocks under it
     - own clock-slew check, R027
   * - spares, decap, idle power, scan
     - as release 1.4
     - spares 133.1 um and 1.38%, decap 95.2%, idle 2.534 mW (10.2% of
       24.840 mW), chains of 1,087 and 1,088 flops flushed
     - own checks, R027
   * - static IR drop
     - under 1.6% at full load
     - 0.561% on VDD, 0.336% on VSS
     - sign-off ir, R027
   * - bench, mutants, coverage
     - as release 1.4
     - 97 s, 26 of 30 and 14 of 20, 99.5% of lines and 98.9% of branches
       over both benches (99.4% and 98.8% by the design's bench alone)
     - sign-off bench, mutants and coverage, R027
   * - DRC, extra rules, LVS
     - clean
     - DRC and density pass (Metal2 25.61% in its weakest 800 um window by a
       KLayout probe, R026), the kit's extra rules pass on the mended fill,
       LVS 26 of 26
     - sign-off drc and lvs, R027 and R028, ``make drc-extra-eco2``, R028
   * - die area
     - at most 5,730,000 um2
     - 5,654,884 um2, release 1.4's outline
     - sign-off goals, R028
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks (R027), release run SIGNOFF PASS, 31 checks,
       record within bounds (R028)
     - sign-off command, R027 and R028

Release 1.5 is built by ``make eco2-gds``, which synthesizes the patched RTL
(``make r15-synth``), writes the graft plan (``make eco2-plan``), makes the
change on the release 1.4 layout and writes its GDS in
``build/cinnabar_eco2/``. The targets below judge it, and ``make
signoff-r15`` runs the graft proof, the ECO report, the own checks, the
final-netlist simulations and the extra DRC rules after the sign-off
command.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``make eco2-plan-proof``, ``make eco2-report``, ``make eco2-picture``
     - the graft plan proved on the release synthesis, the ECO report, the
       picture of the change's nets
   * - ``make eco2-own-checks``, ``make eco2-final-simulations``
     - the own checks, final-netlist simulations, ``scan_out`` run and mask
       comparison of release 1.5
   * - ``make drc-extra-eco2``
     - the kit's extra DRC rules on the release 1.5 GDS
   * - ``make r15-bench``, ``make r15-bench-check``
     - release 1.5's bench on the patched RTL, with coverage and mutants
   * - ``make r15-bench-rtl14``
     - the same bench on the release 1.4 RTL, which must fail with every new
       check's line
   * - ``make r15-bench-frozen-tb``
     - the frozen bench on the patched RTL, which must fail on the changed
       rules

``make handoff-eco2`` hands release 1.5 off from ``build/cinnabar_eco2/`` in
the same way as release 1.4, with its own BSDL (IDCODE 0x2C1AB001).

Known limits of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The release 1.4 logic whose outputs release 1.5 bypasses stays in place,
  so 25 nets keep a driver and lose every load. Two of the four new chain
  runs hang 223 and 551 um from their chain's link, behind lockup latches.
* The graft plan's list of changed registers is written from the RTL patch
  and shown complete by the graft proof.
* The sign-off with ``--record`` (R027) judged the GDS of commit 52aaaf1,
  whose halo fill broke the kit's extra fill-space rules at seven places
  (R026). The release run (R028) judged the mended GDS of commit 3e0a231,
  with the same DEF and netlist, in the main checkout rather than in R027's
  clone. The Metal2 density margin in the weakest 800 um window is 0.61%.
* The bench takes 97 s for its ten runs beside the rest of the sign-off run
  (R027), over the sign-off command's note of 40 s.

Releases 1.4 and 1.3 stay buildable. At commit 3e0a231 ``make signoff``
builds both on the way to release 1.5, as ``make signoff-r15`` does at the
commit of release 2.0, and ``git checkout fd29b24`` (release 1.4) or ``git
checkout 4948b5b`` (release 1.3) rebuilds each alone, with the lock check
failing there as stated at the top of this chapter.

Release 1.4
-----------

Release 1.4 is a metal-only change of the release 1.3 layout, as for a
second metal spin on wafers made up to the base layers. The layout of
releases 1.0 to 1.3 lets each ``scan_out`` pad follow its scan chain's last
flop in normal operation, where the Interface chapter gives 0 (review item
R5-1). In each chain a spare multiplexer now passes the chain end only while
``test_mode`` is 1 (Floorplan chapter, section Metal-only change of release
1.4). The RTL, constraints, locked limits, testbench, bench cases and the
release 1.3 flow are unchanged, and ``make signoff`` builds release 1.3
before the change.

.. figure:: eco_scan_out.png
   :width: 560

   The fourteen nets of the metal change of release 1.4 over the cells
   (``make eco-picture``).

No cell is added, removed, moved or resized, and the base layers, the seal
ring, every placement and the clock tree are those of release 1.3. The masks
that differ from release 1.3 are Via1, Metal2, Via2, Metal3, Via3 and
Metal4, with the metal fill of Metal2, Metal3 and Metal4 redone within
10 um of the changed shapes (``make eco-mask-diff``). Metal1, Via4, Metal5,
TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, and so are every
base layer and its fill.

The IDCODE stays 0x1C1AB001, version field 1, as in every release. The RTL
is frozen and the sign-off equivalence checks hold the netlist to it, so a
change of the version bits would have to come with an RTL change. A board
tells 1.4 parts by their lot marking, and in operation by ``scan_out``,
which stays 0 while lines are processed with ``test_mode`` low. On the
release 1.3 netlist all four pins change during the workload run. The pad
map, the BSDL and the SDC of every mode are identical to release 1.3's,
since no pad, boundary cell or instruction changes (run R022). The LEF holds
the same lines with the supply pins first, and the Liberty models'
``scan_out`` arcs pass the spare multiplexers.

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit fd29b24
with an empty build folder and the locked limits beside it (run R021) built
release 1.3 and then the change, and signed off both: release 1.3 rebuilt
exactly (DEF identical to R013's and R019's) and gave SIGNOFF PASS with 29
checks as before, and release 1.4 gives SIGNOFF PASS with 30 checks, every
own check, final-netlist simulation, ``scan_out`` run and the mask
comparison passing. The kit's extra DRC rules pass on the release 1.4 GDS
(run R023). The release run R022 (``signoff run signoff/cinnabar_eco1.toml
--release`` on that layout) gives SIGNOFF PASS with 31 checks and the record
within its bounds. Release 1.4 is signed off, and ``make handoff-eco`` built
every hand-off view of release 1.4 there.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.3 (R019)
     - release 1.4 (R021)
     - target
   * - ``scan_out`` at ``clk`` edges after reset, workload run
     - wrong on all four bits
     - 0
     - 0
   * - power at full load, typical corner
     - 43.21 mW
     - 42.45 mW
     - at most 42.7 mW
   * - pads, at full load
     - 7.50 mW
     - 6.75 mW
     - .
   * - internal, switching and leakage power
     - 28.95, 14.19, 0.07 mW
     - 28.83, 13.55, 0.07 mW
     - .
   * - clock, sequential, combinational and macro power
     - 6.10, 12.67, 5.55, 11.38 mW
     - 6.10, 12.67, 5.55, 11.38 mW
     - .
   * - setup and hold slack, func, mbist and bscan
     - +0.930, +0.062 ns
     - +0.930, +0.062 ns
     - 0
   * - setup and hold slack, shift
     - +3.870, +0.062 ns
     - +3.870, +0.062 ns
     - 0
   * - static IR drop
     - 0.56%
     - 0.56%
     - 1.6%
   * - DRC, LVS
     - pass, 26 of 26
     - pass, 26 of 26
     - clean
   * - wire on Metal2 and Metal3
     - 526,184 and 1,030,284 um
     - 527,302 and 1,030,936 um
     - .
   * - cells added, removed, resized, moved
     - .
     - 0, 0, 0, 0
     - 0 each
   * - nets routed again
     - .
     - 14
     - at most 14
   * - spare cells: farthest cell, share
     - 133.1 um, 1.42%
     - 133.1 um, 1.40%
     - 150 um, 1.0% to 2.5%

The figures of release 1.4 against every target are below. They are those
of run R021 (commit fd29b24, fresh clone, ``make signoff`` building release
1.3 and then the metal change, both signed off in that run) and of R022,
the release run on the release 1.4 layout, unless a row names another run.
Release 1.3's figures are those of R019 and R020, the same in R021.

.. list-table::
   :header-rows: 1
   :widths: 16 26 34 24

   * - target
     - specification
     - measured
     - judged by
   * - core clock
     - 118 MHz (8.474 ns) at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns setup
       uncertainty
     - setup slack +0.930 ns, every mode and corner met
     - sign-off slack, R021
   * - hold
     - met at slow and fast, 0.05 ns uncertainty
     - hold slack +0.062 ns
     - sign-off slack, R021
   * - modes
     - func, shift (25 MHz), mbist, bscan
     - 81 of 81 slack items
     - sign-off slack, R021
   * - port budgets
     - samples 22 ns in, line port 15 ns out against ``line_clk``, SPI
       45 ns each way, ``scan_out`` in shift 10 ns out
     - met, ``scan_out`` in shift with setup slack 19.45 ns at slow and hold
       slack 2.86 ns at fast
     - sign-off sdc and slack, R021, flow timing of the change
       (``finish_scan_out.rpt``)
   * - clock-path transition
     - at most 0.35 ns on every clock pin, every mode and corner
       (Specification chapter, section Clocking)
     - 0.288 ns at most (slow), 117 ps at register clock pins (typical,
       limit 150)
     - own clock-slew check, R021, sign-off clocks, R022
   * - throughput
     - at most 6,000 cycles a block
     - 5,573 cycles (``BLOCK_CYCLES``)
     - testbench workload run, R021
   * - size
     - about 31,000 cells, ``ENGINE_MULTIPLIERS`` set
     - 27,100 cells with 2 multipliers (release 1.0: 29,953, and 1
       multiplier gave 24,683 in R001)
     - synthesis count, R021
   * - outline
     - die area at most 5,730,000 um2 (goal)
     - 5,654,884 um2 (2,378 um square)
     - sign-off goals, R021
   * - utilization
     - 52%
     - 52.1% at placement
     - own check_floorplan, CI run on commit e589aa1
   * - static IR drop
     - under 2% at 1.25 times full load (1.6% at 1 x)
     - 0.56% at full load (6.7 mV)
     - sign-off ir, R022
   * - power
     - at most 48.0 mW in the full-load window of the workload, typical
       corner (release 1.1 goal), and at most 42.7 mW (release 1.4 goal)
     - 42.45 mW (release 1.3: 43.21 mW), the pads 6.75 mW against 7.50
     - sign-off power and goals, R021
   * - idle power
     - standard cells at most 15% of full load, and at most 3.0 mW
       (release 1.1)
     - 2.431 mW, 9.8% of 24.740 mW (flow extraction, typical)
     - own idle-power check, R021
   * - spare cells
     - every instance within 150 um, about 1.5% of cell area
     - 133.1 um at most, 1.40% with the four multiplexers given to the
       change counted as logic
     - own spare check, R021
   * - decap
     - at least half the free row space
     - 95.3%
     - own decap check, R021
   * - scan
     - four balanced chains on dedicated pads
     - 1,070, 1,071, 1,070 and 1,070 flops, each flushed through the gated
       ``scan_out``
     - own scan-shift simulation, R021
   * - ``scan_out`` in normal operation
     - 0 (Interface chapter, port table)
     - 0 at every ``clk`` edge after reset in the workload run on the
       release 1.4 netlist, release 1.3's netlist fails on all four bits
     - ``make eco-scan-out-test`` and ``eco-scan-out-test-release``, R021
   * - metal-only change
     - base layers, placement, pins, outline and clock tree of release 1.3,
       no cell added, removed, resized or moved, at most 14 nets routed
       again (release 1.4 goals)
     - 0, 0, 0, 0 cells, 14 nets, Via4 to TopMetal2 unchanged, masks that
       differ: Via1, Metal2, Via2, Metal3, Via3, Metal4
     - sign-off frozen and goals, R021, ``make eco-mask-diff``, R021
   * - memory BIST
     - every macro, done within 12,000 cycles, exact fail bits
     - 63 fault runs on the final netlist, done at 10,343 cycles, each fail
       bit exact, with SDF at slow and fast, the BIST read given the
       functional read's delay
     - final-bist and final-bist-sdf, R021
   * - boundary scan
     - BSDL, IDCODE, SAMPLE, EXTEST over every pad
     - 277 records pass, 102 EXTEST patterns, with SDF at slow and fast
     - final-bscan, R021
   * - TopMetal2 spacing
     - 5 um beside lines over 5 um wide for over 50 um
     - no violation
     - own check on the GDS, R021
   * - layers
     - signals Metal1 to Metal5, power Metal5, TopMetal1, TopMetal2
     - met
     - sign-off routing, R021
   * - GDS
     - seal ring and fill, DRC clean
     - DRC and density pass
     - sign-off drc, R021
   * - LVS
     - layout matches the netlist
     - 26 of 26 items
     - sign-off lvs, R021
   * - extra DRC rules
     - the kit's extra rules clean
     - 863 rules and density pass, no marker outside the kit's pad cells
       (896 inside them, as on release 1.3 in R016)
     - ``make drc-extra-eco``, R023 (GDS equal to R021's)
   * - coverage
     - 90% of lines and branches
     - 99.4% of lines, 99.0% of branches by the design's bench
     - sign-off coverage, R021
   * - bench time
     - all runs under the sign-off command's note of 40 s
     - **75 s** for the ten runs beside the rest of the run (78 s in R019,
       58 s on an idle machine at commit 5c1270f, before the ``block_time``
       case added about 2 s)
     - sign-off bench, R021
   * - mutants
     - 26 of 30 over all modules, 14 of 20 in control logic, by the
       design's bench
     - 26 of 30, 14 of 20 (release 1.2: 25 and 14, release 1.1: 23 and 14)
     - sign-off mutants, R021
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks passed (R021), with ``--release`` SIGNOFF
       PASS, 31 checks passed, record within bounds (R022), release 1.3 in
       the same run SIGNOFF PASS, 29 checks
     - sign-off command, R021 and R022

Release 1.4 is built by ``make eco-gds``, which makes the metal change on the
release 1.3 layout and writes its DEF, netlist, SPEF and GDS in
``build/cinnabar_eco/`` (about a minute after ``make gds``). ``make
eco-own-checks`` and ``make eco-final-simulations`` run the own checks, the
final-netlist simulations, the ``scan_out`` runs on both releases and the
mask comparison on release 1.4 (both in ``make signoff-r15``), ``make
drc-extra-eco`` runs the kit's extra DRC rules on the release 1.4 GDS and
``make eco-picture`` draws the change's nets.

``make handoff-eco``, after the sign-off, hands release 1.4 off from
``build/cinnabar_eco/`` in the same way as release 1.3. It copies the GDS,
netlist, SPEF and the LVS netlist of the ``cinnabar_eco1`` sign-off run,
writes the LEF, CDL, Liberty and SDC in ``build/cinnabar_eco/handoff/``, and
writes the pad map and BSDL there, which must equal release 1.3's committed
pad map.

Known limits of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The bench takes 75 s for its ten runs in R021 (78 s in R019), beside the
  rest of the sign-off run, over the sign-off command's note of 40 s. On an
  idle machine the ten runs of release 1.2 took 58 s (commit 5c1270f), and
  the ``block_time`` case adds about 2 s. Whole-bench times on this host
  varied by more than that between repeats, so no idle total for release
  1.3 is given. The simulator covers about 1.4 ms of simulated time a
  second, so meeting the note would need shorter runs. Gate-level and
  mutant runs finished within their time limits in R021.
* ``scan_out`` is 0 outside test mode from release 1.4 on, as the Interface
  chapter gives it. In releases 1.0 to 1.3 each pad follows its chain's last
  flop in normal operation (review item R5-1), and ``scan_out[0]`` toggles
  at full load and takes 0.76 mW at the board's 8 pF.
* The equivalence checks still take ``scan_out`` as an inserted port and do
  not compare it. The RTL drives it low in every mode while the layout
  passes the chain end in test mode, so the two agree only with
  ``test_mode`` held at 0, and holding it would leave the RTL's test-mode
  logic (reset bypass, clock-gate test enables, clock multiplexers)
  unproved. A trial with ``scan_out`` compared and nothing more held fails
  on all four bits. The workload run with the ``scan_out`` check on the
  final netlist stands alone for it. It checks from the first release of
  ``rst_n``, never leaves functional mode and samples only at ``clk``
  edges.
* The metal change also alters Via3 and Metal4, at two places where the
  router joined an existing Metal4 wire through a new Via3 and one where it
  removed a dead branch of a chain-end net to the old boundary input.
  Metal1, Via4, Metal5 and the top metals are unchanged. Three of the four
  spare multiplexers are 171 to 215 um from the boundary cells, since only
  one group stands within 150 um of them, and the nearest ``test_mode``
  pins lie 29 to 267 um from the spares, so the change adds about 1.8 mm of
  Metal2 and Metal3.

Releases 1.3 to 1.0 stay buildable: ``git checkout 4948b5b``, ``git
checkout 4fdf972``, ``git checkout 06ea8d2`` or ``git checkout 19e45a1`` and
``make signoff`` rebuild their layouts, and ``make signoff`` at a release
1.4 commit rebuilds release 1.3 on the way.

Release 1.3
-----------

Release 1.3 keeps the RTL, constraints and flow of release 1.1, so its layout
is release 1.1's, and completes the testbench against the sign-off command's
mutants. The ``overrun`` run ends with the ``block_time`` case: three pings
above 2.5 MS/s in which every block waits for the engine and each side's next
block completes near a block's last line-memory write. The first ping gives
each write's cycle from the blocks' own counts, and the other two move the
completions from 7 cycles after the write to 40 before, by at most one
``smp_clk`` period a pair, comparing all 28 counts exactly with the Interface
chapter. This catches the block-time mutant that release 1.2 judged
unshowable. The ``overrun`` run also judges the ping number of a ping that
lost its starboard block 0. The Interface chapter now states when a block
completes against the capture of its last word, the ratio of ``clk`` to
``spi_sclk`` that SPI reads need and that ping number.

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit 4948b5b
with an empty build folder and the locked limits beside it (run R019) built
a DEF identical to R013's and a GDS that differs from it only in the time
stamps of its library and structure records: SIGNOFF PASS with 29 checks,
every own check and final-netlist simulation passing. The release run R020
(``signoff run --release`` on that layout) gives SIGNOFF PASS with 30 checks
and the record within its bounds, and ``make handoff`` built every hand-off
view there. Release 1.3 is signed off.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.2 (R017, R018)
     - release 1.3 (R019, R020)
     - target
   * - mutants over all modules, design bench
     - 25 of 30
     - 26 of 30
     - 26 of 30
   * - mutants in control logic, design bench
     - 14 of 20
     - 14 of 20
     - 14 of 20
   * - coverage, lines and branches
     - 99.4%, 99.0%
     - 99.4%, 99.0%
     - 90%
   * - bench runs, time
     - 10, 58 s idle
     - 10, 78 s beside the sign-off run (about 2 s more than release 1.2)
     - 12 at most, 40 s note
   * - sign-off
     - OPEN (R017), FAIL on the mutant bar (R018)
     - PASS (R019), PASS (R020)
     - PASS

Every other figure is release 1.1's below. The behaviours of review items R4-1
and R4-2 stay in the RTL and are now stated and compared by the bench.

The layout of release 1.3 is built by ``make gds``, from synthesis to GDS
with seal ring and fill, in ``build/cinnabar/`` (about 12 minutes). ``make
own-checks`` runs the project's own checks on the final views (Own sign-off
checks chapter). ``make own-power-breakdown`` gives power by unit and cell
group from the sign-off and own power tables, and ``make own-power-period``
gives standard-cell power over a whole block period. ``make drc-extra`` runs
the sign-off command's DRC with the kit's extra rules on the final GDS
(about 45 minutes). ``make handoff`` builds the hand-off views as for release
1.0 below.

Known limits of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The mutant survivors are 4 of 30 over all modules and 6 of 20 in control
  logic (R019, the same in R021), each of which changes no output under any
  input that the specification allows. The Verification chapter, section
  Mutants, gives each verdict and the four kinds of test made against them.
* The ``block_time`` case is planned for an engine period of 5,548 cycles a
  waiting block and fails if ping 0's next blocks complete outside 1 to 34
  cycles after the writes. No point of its walk falls in the very cycle of a
  write.
* The ``overrun`` run holds fixed sample positions for its two MBIST holds
  and its ``GATE`` write, made for block times of 5,400 to 5,720 cycles. It
  fails outside them, and the case must then be made again.
* The release run leaves the kit's extra DRC rules out at this size. They
  passed on this layout in run R016.

Releases 1.2, 1.1 and 1.0 stay buildable: ``git checkout 4fdf972``, ``git
checkout 06ea8d2`` or ``git checkout 19e45a1`` and ``make signoff`` rebuild
their layouts.

Release 1.2
-----------

Release 1.2 keeps the RTL, constraints and flow of release 1.1, so its layout
is release 1.1's, and strengthens the testbench against the sign-off
command's mutants. The bench gains the ``smp_reset`` run (``rst_n`` against
the ``smp_clk`` phase and with the clocks stopped) and the ``overrun`` run,
which replaces the extra overrun bench and compares every byte with the
reference model, given the order of block writes and line reads. The
Verification chapter, section Mutants, gives the verdict on every survivor.

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit 4fdf972
with an empty build folder and the locked limits beside it (run R017) built
a DEF identical to R013's and a GDS that differs from it only in the time
stamps of its library and structure records. The kit's extra DRC rules pass
on this layout (run R016).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.1 (R013, R014)
     - release 1.2 (R017, R018)
     - target
   * - mutants over all modules, design bench
     - 23 of 30
     - 25 of 30
     - 26 of 30
   * - mutants in control logic, design bench
     - 14 of 20
     - 14 of 20
     - 14 of 20
   * - coverage, lines and branches
     - 99.4%, 98.9%
     - 99.4%, 99.0%
     - 90%
   * - bench runs, time on an idle machine
     - 8, 49 s
     - 10, 58 s
     - 12 at most, 40 s note
   * - extra DRC rules
     - not run
     - pass (R016)
     - clean

Every other figure is release 1.1's below.

Release 1.2 is not signed off. The design's bench misses the mutant bar by
one mutant, 25 of 30 against 26, and every survivor changes no output under
any input that the specification allows, as the Verification chapter argues
for each. The mutant check stands in ``signoff/pending``. The release run
R018 (``signoff run --release`` on the R017 layout) passes 29 checks, the
record within its bounds, and fails on the mutant bar, since a release takes
no pending row. ``make handoff`` built every hand-off view there, and the
items and their limits are those of release 1.0 below. Two behaviours found
by the new runs are stated in the documents and left in the RTL: above
2.5 MS/s ``BLOCK_CYCLES`` can read less than the largest block time, and a
ping that loses its starboard block 0 to a hold carries the previous ping's
number (Design review chapter, items R4-1 and R4-2).

Releases 1.1 and 1.0 stay buildable: ``git checkout 06ea8d2`` or ``git
checkout 19e45a1`` and ``make signoff`` rebuild their layouts.

Release 1.1
-----------

Release 1.1 recovers power for the towfish's sealed housing and tow cable,
with a budget of 48 mW at full load and 3.0 mW of idle standard-cell power.
Its RTL adds register clock gates inside the units, holds the SRAM wrappers'
read data on gated clocks and lets the resampler reuse the line-memory word
that its wrapper already holds (Specification chapter, sections Register
clock gates and RTL freeze). The layout is the one that ``make signoff``
builds from commit 06ea8d2 (run R013); later commits add the overrun bench
and change no RTL, constraint or flow file.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.0 (R010)
     - release 1.1 (R013)
     - target
   * - full-load power, typical
     - 53.74 mW
     - 43.21 mW
     - at most 48.0 mW
   * - idle standard-cell power
     - 3.849 mW (11.0%)
     - 2.431 mW (9.8%)
     - at most 3.0 mW and 15%
   * - setup slack, slow
     - +0.682 ns
     - +0.930 ns
     - met
   * - hold slack, fast
     - +0.058 ns
     - +0.062 ns
     - met
   * - die
     - 2,393 um square
     - 2,378 um square
     - at most 5,730,000 um2
   * - synthesized cells
     - 29,953
     - 27,100
     - about 31,000, two multipliers
   * - mutants, all and control
     - 26 of 30, 15 of 20
     - 23 of 30, 14 of 20
     - 26 of 30, 14 of 20

The power by unit and cell group before and after is in the Own sign-off
checks chapter, section Power by unit. The die shrinks by 15 um a side
because the gated registers lost their load multiplexers and the floorplan
sizes the core at 52% utilization; the pad order is unchanged and the Pad
map chapter gives the new positions.

Release 1.1 is not signed off. The sign-off command's mutant bar is missed,
23 of 30 against 26 by the locked bench, which alone binds at a release. It
stands in ``signoff/pending`` with its cause, and the Verification chapter
lists the survivors. Every other check of the sign-off command, every own
check and every final-netlist simulation passes; the BIST simulation with
SDF passes at both corners once the BIST reads are given the functional
read's delay, which the SDF lacks (run R015 on the R013 layout).
The BIST read path from ``A_BIST_CLK`` is timed by nothing, since the SRAM
Liberty has no arc from it to ``A_DOUT``. The SDF simulation of BIST gives
it the functional read's delay (at least 1.86 ns at the fast corner),
against which the 512x64 read registers' clock lags the BIST clock by about
0.1 ns. Run R013 missed at the fast corner without that arc. A first trial
that put the delay on the SRAM output nets counted it twice on functional
reads and was dropped.
The release run R014 (``signoff run --release`` on the R013 layout) passes 29
checks, the record within its bounds, and fails on the mutant bar, since a
release takes no pending row. ``make handoff`` built every hand-off view
there, and the items and their limits are those of release 1.0 below.

``make equivalence-frozen`` checks the synthesized netlist against the RTL
as it stood before the BIST collar moved into a module of its own. It
applies to release 1.0 only, because the register clock gates of release
1.1 change what registers do when ``test_mode`` is high.

Release 1.0 stays buildable: ``git checkout 19e45a1`` and ``make signoff``
rebuild its layout, and runs R010 and R011 record it.

Release 1.0
-----------

Release 1.0 of Cinnabar-RLP is the layout that ``make signoff`` builds from
commit 19e45a1, signed off by the sign-off command with ``--release`` (run
R011, ``SIGNOFF PASS``, 29 checks) after the closing run R010 built it in one
piece from a fresh clone with an empty build folder. The hand-off fixes of
commit 417bdd0 change no layout, constraint or RTL file.

The die is 2,393 um square (5,726,449 um2), with 74 pads, eleven SRAMs and
29,953 synthesized cells. The core runs at 118 MHz with +0.682 ns of setup
slack at the slow corner and +0.058 ns of hold slack at the fast corner in
every mode. Full-load power is 53.74 mW at the typical corner, with a static
drop of 0.38%. DRC, the kit's extra DRC rules (run R009 on the same layout),
LVS, equivalence, the testbench on the RTL and both netlists, coverage and
mutants pass, as do the project's own checks and the memory BIST and boundary
register simulations of the final netlist.

Hand-off
~~~~~~~~

``make signoff`` followed by ``make handoff`` builds every item from the
committed sources. The Integration chapter lists each view with what made
it, what it was checked against and its limits. The GDS is that of ``make
gds`` (``build/cinnabar/final/cinnabar.gds``) and the LVS netlist that of the
sign-off command's LVS, both copied by ``make handoff``. ``make bsdl`` writes
the BSDL alone, and ``make pad-map-doc`` writes the committed Pad map
chapter.

======================================  ==============================================
item                                    file
======================================  ==============================================
GDS with seal ring and fill             ``build/cinnabar/handoff/cinnabar.gds``
LVS netlist                             ``build/cinnabar/handoff/cinnabar_lvs.v``, and
                                        ``cinnabar.cdl``
pad map                                 ``build/cinnabar/handoff/pad_map.csv``, and the
                                        Pad map chapter
BSDL                                    ``build/cinnabar/handoff/cinnabar.bsdl``
final-netlist BIST simulation           ``make final-bist final-bist-sdf``, in
                                        ``build/bist/``
final-netlist boundary simulation       ``make final-bscan final-bscan-sdf``, in
                                        ``build/bscan/``
abstract, timing models, parasitics,    ``build/cinnabar/handoff/``
constraints
======================================  ==============================================

Known limits
~~~~~~~~~~~~

* The IDCODE manufacturer field is 0x000 until the customer's JEDEC code is
  set in the RTL and the BSDL.
* The timing models of the padded die and the abstract have the limits given
  in the Integration chapter, and the LVS netlist leaves out the bond pads.
* The release run leaves out the kit's extra DRC rules at this size. They
  passed on the same layout in run R009.
* The sign-off command's RTL check rests 359 of 15,282 compare points of the
  second butterfly multiplier on 20,000 random cycles; the netlist
  equivalence check proves the whole netlist.
* Nine mutant survivors of the default draw remain, as listed in the
  Verification chapter; both bars pass by the design's own bench.
