R005 sign-off run 3
===================

The whole sign-off command, with ``--record``, on the configuration of commit
b211d5d and the layout built from the flow of commit 50b8993: the reset
bypass as a kit mux, pins for the I/O supplies, the supply pads' bond pads
joined to their supplies and a 20% margin in design repair. It ran for 36
minutes.

Excerpt of the report::

    PASS  electrical   37 of 37 items passed
    PASS  slack        81 of 81 items passed
    PASS  grid         11 of 11 items passed
    PASS  gatesim      16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    FAIL  crossings    21 of 22 items passed
            fail reset/rst_n: rst_n to u_core.u_spi.armed: stage 1 of 2 ...
    SIGNOFF FAIL cinnabar (not signed off): 28 passed; failed: crossings

Run R004's failures in electrical, grid, routing and LVS are gone. The one
failure left is the SPI slave's direct reset, which the specification
intends: SCLK runs only inside frames, so the slave is cleared by ``rst_n``
itself and a frame that saw an SCLK edge in reset is ignored to its end.
Commit 13413db lists it as a crossing with that reason, and a crossings-only
run on the same layout then passed (23 of 23 items).

==================  ==========  ==========
figure              R004        R005
==================  ==========  ==========
setup slack         +0.757 ns   +0.616 ns
hold slack          +0.038 ns   +0.056 ns
power, full load    54.17 mW    54.48 mW
cell area           646,220     649,160 um2
synthesis cells     29,875      29,953
failed checks       6           1
==================  ==========  ==========

The own checks on the same layout: TopMetal2 spacing, spares (66 groups,
1.42% of the cell area, farthest cell 137.1 um), decap (95.2% of the free
row space), the four-state reset simulation of the final netlist, idle power
(4.16 mW against 35.24 mW, 11.8%) and the scan shift through all four chains
(1,065 to 1,066 flops) passed. The clock-slew check, which no constraint
needs, failed on 42 clock drivers without parasitics in the flow's own
extraction.
