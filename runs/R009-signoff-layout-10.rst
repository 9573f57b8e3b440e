R009 whole sign-off and the extra DRC rules on the closing layout
=================================================================

The whole sign-off command, without ``--record``, and ``make drc-extra``, side
by side on layout 10 of run R008: the flow of commit f47b9f9 with the RTL of
commit c7f92bc. The own checks and the final-netlist simulations ran on the
same layout. The sign-off run took 34 minutes and the extra rules 42.

Excerpt of the sign-off report::

    PASS  slack        81 of 81 items passed
    PASS  clocks       53 of 53 items passed
    PASS  electrical   37 of 37 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  record       19 of 20 items passed
            fail excepted_endpoints: 11998, recorded as 11970 (within 0.02)
    SIGNOFF FAIL cinnabar (not signed off): 28 passed; failed: mutants, record

and of the extra rules::

    PASS  drc          3 of 3 items passed, 2533 s
            note: not counted: 896 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The mutant draw changed with the move of the BIST collar into its own file.
Of the five survivors in the draw over all modules, the output clock mux's
test input stuck at 1 was reachable from the ports: the ``cases`` run now
raises ``test_mode`` inside a line (commit 19e45a1), and the mutants check on
that bench passed with 26 of 30 and 15 of 20. The record moved because the
layout's exceptions cover 28 more endpoints (the clock pad buffers and the
repairs of a new tree); the closing run renews it with ``--record``.

The own checks and simulations on this layout all passed: clock-path slew
0.317 ns at most (limit 0.35, every mode and corner), idle power 11.0%
(3.849 of 34.930 mW), spares 131.7 um and 1.43%, decap 95.1%, TopMetal2
spacing, scan chains of 1,065 to 1,066 flops, four-state reset, the boundary
register (277 records, with SDF at slow and fast) and memory BIST (63 runs at
zero delay, 2 at each SDF corner), with every self-test failing on its bad
inputs.

=====================  ===========  ===========
figure                 R006         R009
=====================  ===========  ===========
setup slack            +0.616 ns    +0.682 ns
hold slack             +0.056 ns    +0.058 ns
static IR drop         0.48%        0.38% (4.5 mV)
power, full load       54.48 mW     53.74 mW
cell area              649,158 um2  652,430 um2
wire length            2.50 m       2.53 m
extra DRC rules        9,805 (R007) 0
=====================  ===========  ===========
