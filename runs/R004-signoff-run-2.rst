R004 sign-off run 2
===================

Sign-off configuration of commit ed989d4 on the layout built from the flow
of commit 773d64b: scan_en free in shift, pad-ring supplies joined, signal
ports on Metal5, Liberty's transition limits. The whole command ran in 26
minutes, without the kit's extra DRC rules, which a release leaves out at
this size.

It passed 24 checks, among them slack (84 of 84 items), clocks, sdc,
exceptions, constrained, gatesim (16 of 16), rtl, equiv, coverage, mutants
(both groups, after the testbench additions of commit 675e73a), power, ir,
antenna and DRC (the 896 markers where the kit's bond pad meets its I/O cell
are not counted, as the command notes). Main figures:

===================  ============
figure               value
===================  ============
setup slack          +0.757 ns
hold slack           +0.038 ns
power, full load     54.17 mW
cell area            646,220 um2
die area             5.726 mm2
wire length          2.514 m
===================  ============

The failures and the fixes that followed:

* crossings: the reset synchronizers' bypass had been mapped with a
  consensus term (pad reset AND second flop), so the raw reset still reached
  the reset pins of the clk domain in functional mode. The bypass is now an
  instantiated kit mux (commit 9a3b4d9). With scan_en free in shift, 65
  captures from the held functional inputs needed a crossing entry
  (commit b211d5d).
* grid: IOVDD and IOVSS, now real nets, had no pin to be fed from. Each I/O
  supply pad carries one (commit 3e35797).
* electrical: one multiplier flop drove 338 fF against its 300 fF limit after
  extraction. Design repair now keeps a 20% margin (commit 3e35797).
* routing and lvs: the supply pads' bond pads had unconnected pins touching
  the supply metal. They now join their pad's supply (commit 50b8993).
* record: no figures had been recorded; the next run records them.
