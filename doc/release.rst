Release 1.0
===========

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
--------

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
------------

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
