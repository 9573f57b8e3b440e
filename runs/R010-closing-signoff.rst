R010 closing sign-off from a fresh clone
========================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 19e45a1
with an empty build folder, in one piece: synthesis to GDS, the whole
sign-off command with ``--record``, the own checks and the final-netlist
simulations with their self-tests. It exited 0 after 58 minutes (325 CPU
minutes), of which the layout took about 9 and the sign-off command 28. The
layout's DEF is identical to that of layout 10 in runs R008 and R009, and its
GDS differs from it only in the time stamps. The clone has no locked limits
beside it, so the lock check reads N/A; the limits file in the clone is the
committed copy of the lock.

Excerpt of the report::

    PASS  slack        81 of 81 items passed
    PASS  clocks       53 of 53 items passed
    PASS  electrical   37 of 37 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 75.0% by the design's own bench alone, which is what binds at a release
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cinnabar: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Own checks and simulations::

    check_clock_slew: mode func corner slow_1p08V_125C, 7522 clock pins, worst slew 0.317 ns at clkbuf_0__00493_/A
    idle_power: idle 3.849 mW is 11.0% of full load 34.930 mW (at most 15%)
    check_spares: 536 spare cells in 67 groups, 42131 other cells, farthest 131.7 um (limit 150), 0 beyond
    check_decap: 82035 decap cells, 1001429 um2, 95.1% of the free space (at least 50%), fill 51153 um2
    scan_shift: PASS, 4 chains of 1065 to 1066 flops
    bscan_netlist: PASS, 277 records of IR capture, IDCODE, 6 instructions, SAMPLE, PRELOAD, 102 EXTEST patterns and the return to the core
    bist_netlist: PASS, 63 runs, 2.8 min

=====================  ==================================
figure                 value
=====================  ==================================
setup slack            +0.682 ns
hold slack             +0.058 ns
clock-pin slew         107 ps at typical (limit 150)
clock-path slew        0.317 ns at slow (limit 0.35)
static IR drop         0.38% (4.5 mV), full-load window
power, full load       53.74 mW (typical)
idle power             11.0% of full load (standard cells)
cell area              652,431 um2
die area               5,726,449 um2 (goal 5,730,000)
wire length            2.53 m, 316,474 vias
router violations      0
BIST done              10,343 clk cycles (bound 12,000)
wall time              58 minutes
=====================  ==================================
