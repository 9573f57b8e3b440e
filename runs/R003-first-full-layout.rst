R003 first full layout and sign-off run 1
=========================================

Commit 8d02bf7 took the design from synthesis to a GDS with seal ring and
fill in about 12 minutes (7 of them in the metal fill), and the whole
sign-off command was run on it. The run was stopped in DRC, after every
other check had reported, once the causes below were known and a corrected
layout was ready.

The flow's own figures after extraction:

==============  ============  ============
corner          setup (ns)    hold (ns)
==============  ============  ============
slow, func      +0.679        +0.189
fast, func      +2.458        +0.040
slow, shift     +2.578        +0.189
==============  ============  ============

Global routing had no overflow, detailed routing left no violation and no
antenna fault, decap filled 94.9% of the free row space, and 70 spare groups
(1.50% of the cell area) reached every cell within 134 um.

Sign-off passed lock, design, size, placement, structure, antenna, equiv,
bench, parasitics, corners, slack (84 of 84 items: every mode at every
corner), coverage, grid, clocks, constrained, rtl, macros, power, gatesim
(16 of 16) and ir. It failed on these, each followed by a fix in commit
773d64b:

* crossings: the functional modes' case analysis on ``test_mode`` did not
  pass through the input pad, so the reset synchronizers' test bypass made
  the raw reset reach 4,254 flops. The test pins' values are now also set on
  the pads' core pins.
* sdc and exceptions: the scan-in budget of 5 to 10 ns needed its own
  limits entry, and two false paths had no comment of their own.
* electrical: a design-wide transition limit of 1 ns also bound the bond
  pads' board side (2.9 ns at 8 pF, slow); Liberty's limits now apply.
* routing and lvs: the pad ring's abutted supply rails stood as nets of
  their own (``*_RING``) and shorted to VDD and VSS; the 54 signal ports lay
  on TopMetal2, above the top signal layer. The rails now join the chip's
  supply nets and the ports sit on their bond pads' Metal5.
* mutants: 25 of 30 caught (26 needed); the control group passed.

An earlier trial of the same checks on a layout of older RTL (before the
starboard load-order fix) had also shown a hold miss of 1.7 ns from
``scan_in`` in shift, which the 5 ns minimum scan-in delay answers, and 6 ps
of hold on a scan path at the fast corner, which the hold repair at both
corners then removed.
