Releases
========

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
