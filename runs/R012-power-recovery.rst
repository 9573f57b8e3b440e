R012 power recovery, first whole sign-off
=========================================

Release 1.0 took 53.74 mW at full load and 3.849 mW of idle standard-cell
power. Read from the sign-off power check's instance table of run R010 (now
grouped by ``power_breakdown.py``), the flops took 20.86 mW, 10.50 mW of it on
1,803 flops without a load enable and 9.76 mW on 2,587 with one, and five
256x32 macros took 11.55 mW. In the workload's short full-load window the
magnitude unit (588 flops, 3.13 mW) and the second multiplier (290 flops)
hold their data, the root gates being open for the engine's stages, and the
resampler read its line memory twice every four cycles.

The RTL changes are listed in the specification's RTL freeze section: read
data registers of the SRAM wrappers on gated clocks, register clock gates in
the magnitude, engine, sample input, register and resampler units (section
Register clock gates), and line-memory reads that reuse the held word. Each
was judged at placement on the workload's activity (first layout on commit
ecc1422, magnitude and engine gates only: standard cells at full load 34.93
to 26.40 mW, sign-off power 45.58 mW), then routed. ``make signoff`` then
ran in the main checkout on commit 61ce1d5 (RTL of 754c11c), in 68 minutes.

Excerpt of the report::

    PASS  slack        81 of 81 items passed
    PASS  clocks       53 of 53 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    FAIL  record       16 of 20 items passed
            fail power_mw: 43.208, recorded as 53.739 (within 1.07)
            fail setup_slack_ns: 0.93043, recorded as 0.68206 (within 0.169)
            fail synth_cells: 27100, recorded as 29953 (within 599)
    SIGNOFF FAIL cinnabar (not signed off): 28 passed; failed: mutants, record

The record fails on the figures that the change was meant to move; the
record run R013 writes them anew. The mutant draw moved with the new RTL, and
three of the new mutants survive (Verification chapter, section Mutants).
The final-netlist BIST simulation with the fast corner's SDF missed both of
its runs: the read data registers of the 512x64 wrappers, behind their new
gates, see their clock 0.1 ns after the macros' BIST clock, and the SRAM
model of those runs gives ``A_DOUT`` no delay. Both stand in the pending
list. A trial that moved each macro's clock-to-output from the SDF onto its
output nets passed at the fast corner but failed at the slow one on three
``u_twiddle`` read bits that static timing passes with 1.38 ns, so the
simulator's reading of such delays is not understood and the trial was not
kept.

=========================  ==============  ==============
figure                     R010            R012
=========================  ==============  ==============
full-load power            53.74 mW        43.21 mW
idle standard cells        3.849 mW        2.431 mW
idle share of full load    11.0%           9.8%
setup slack                +0.682 ns       +0.930 ns
hold slack                 +0.058 ns       +0.062 ns
static IR drop             0.38%           0.56%
clock-path slew (slow)     0.317 ns        0.288 ns
synthesized cells          29,953          27,100
die                        2,393 um        2,378 um
scan chains                1,065 to 1,066  1,070 to 1,071
mutants, all / control     26 / 15         23 / 14
=========================  ==============  ==============

The IR drop rises at a leaf clock buffer (``clkbuf_leaf_18__00490_``), where
the gated branches put buffers close together, and stays far below 1.6%. Over
the 102.8 us block period that starts with the full-load window, the
standard cells take 21.87 mW (``make own-power-period``), below the window's
24.74 mW.
