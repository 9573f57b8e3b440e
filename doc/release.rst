Releases
========

Release 1.5
-----------

Release 1.5 is a functional change of the release 1.4 layout, on new base
layers, so it is a new revision of the part. It closes review items R4-1
and R4-2 (Design review chapter):

* ``BLOCK_CYCLES`` holds the largest block time over all blocks since the
  register was last written, each block counted from its own completion to
  its last line-memory write at any sample rate. Above 2.5 MS/s releases 1.0
  to 1.4 restarted a side's one timer when its next block completed, so the
  register read less than the largest block time just when a host read it
  to see how far the chip was overrun.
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
``scan_out`` run, mask comparison and graft proof pass. Against run R024
each new clock gate drives its group buffers through a buffer beside it,
which mends the own clock-slew check (0.51 ns there, 0.296 ns at most now,
on a release 1.4 buffer), and the change's metal fill is closer, which
lifts Metal2 over its 25% floor in every 800 um window. The kit's extra DRC
rules then found seven fill-to-fill spaces of 0.415 um in that fill (run
R026); commit a881806 mends the fill, changing the GDS alone. Run R028, the
release run on the mended GDS (main checkout, commit 3e0a231, DEF and
netlist those of R027): SIGNOFF PASS with 31 checks, record 20 of 20. The kit's extra DRC rules pass on
that GDS, and ``make handoff-eco2`` built the hand-off views of release 1.5
there.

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

Releases 1.4 and 1.3 stay buildable: ``make signoff`` at this commit builds
both on the way to release 1.5, and ``git checkout fd29b24`` (release 1.4)
or ``git checkout 4948b5b`` (release 1.3) rebuilds each alone.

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
The release run R014 (``signoff run --release`` on the R013 layout) passes 29
checks, the record within its bounds, and fails on the mutant bar, since a
release takes no pending row. ``make handoff`` built every hand-off view
there, and the items and their limits are those of release 1.0 below.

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
it, what it was checked against and its limits.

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
