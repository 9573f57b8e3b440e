R029 release 2.0: the 130 MHz grade's first layouts
==================================================

In the main checkout (``build/`` kept from earlier runs), on commits 5430f60
to 060e61a: the grade's first synthesis, seven layouts built side by side
in build folders of their own (``make G130_BUILD=build/cinnabar_g130_X
g130-gds``, 12 to 14 minutes each from synthesis to GDS, half of it the
metal fill), part sign-offs of two of them, and the bench, coverage and
mutant runs of the grade's RTL.

First synthesis
---------------

Release 1.5's function as plain source at 7.692 ns (commit 9f39dd6):
27,399 cells, 4,480 of them registers; synthesis estimated the clock missed
by 0.35 ns, on the first multiplier stage (``multiplier_coefficient[26]``
to ``u_multiplier/real_real_high[22]``). Release 1.3 had 27,131 cells at
8.474 ns. The final RTL (release 1.5's files alone, commit eeb761e) gives
27,433 cells, 4,480 registers, with the clock estimated missed by 0.67 ns.

Layouts
-------

Slack in ns at the slow corner as the flow reports it (placed: stitched
placement with ideal clocks, OCV and uncertainty; tree: after the tree and
its repair; routed: the ECO stage's extraction after its repair).

=====  ========  ==================================================  ======  ======  ======
build  commit    change                                              placed  tree    routed
=====  ========  ==================================================  ======  ======  ======
a      5430f60   release 1.3's flow and floorplan, ``scan_out`` gate  +0.02   +0.286  +0.111
                 in the core's RTL
b      db7cf60   gate between the boundary register and the pad      .       .       +0.068
c      93b55e3   read registers in a region at their macro's pins    +0.23   .       +0.174
d      eeb761e   gate added by the scan stitch; RTL release 1.5's     -0.51   +0.004  -0.196
e      633776d   SRAM clock pins hung on their read gates' clock      .       +0.659  +0.320
g      060e61a   one buffer in the read gate's place drives gate and  .       +0.570  +0.238
                 macro; capacitance and slew repair in the ECO
=====  ========  ==================================================  ======  ======  ======

Hold at the fast corner after routing was +0.009 to +0.061 ns in every
build. Layout d's placement miss was one multiplier path (``conjugate_second``
to ``product[17]``) with a ``sg13g2_o21ai_1`` of 1.09 ns that the tree's
repair sized away; its routed miss was the replica read::

    0.00    2.24 ^ u_core/u_engine/u_replica/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
    6.84    9.08 ^ u_core/u_engine/u_replica/u_macro/A_DOUT[38]
    0.00    9.53 ^ u_core/u_engine/u_replica/rdata[38]$_DFF_PN0_/CLK (sg13g2_sdfrbp_1)

The tree had put the macro's clock pin three buffers below the leaf of its
read register's clock gate, 0.4 ns later than the register. From layout e
on, each SRAM's clock pin is fed from its read gate's clock after the tree
is built; layout g keeps the leaf nets at the fanout limit of 8. Layout g is
the grade's layout: its DEF (SHA-256 ``e122ace4...``) is the one that run
R030 rebuilt in a fresh clone.

``make g130-macro-report`` on layout g's placement, each SRAM's data pins
against the register at the end of each pin's latest path::

    macro                                         pins    far um   mean um  slack ns
    u_core/u_engine/u_bank0/u_macro                 32     172.6      88.3     1.627
    u_core/u_engine/u_replica/u_macro               64     206.9      76.9     0.243
    u_core/u_engine/u_twiddle/u_macro               32      83.1      41.9     1.677
    u_core/u_magnitude/u_tvg/u_macro                16     133.1      74.2     1.781
    u_core/u_resampler/u_line_port/u_macro          64      48.0      35.5     0.333
    u_core/u_resampler/u_line_stbd/u_macro          64      34.4      31.1     0.337
    u_core/u_sample_in/u_stage_port/u_macro         32      32.9      30.2     0.383
    u_core/u_sample_in/u_stage_stbd/u_macro         32      33.1      30.6     0.383

(the lines of banks 1 to 3, between 75 and 117 um far, left out). Every register
is in its macro's region; the far distances are bits that the region takes
across the pin row. Without the regions (layout a) the twiddle memory's
registers lay up to 891 um from its pins.

Part sign-offs
--------------

Layout a, ``signoff run signoff/cinnabar_g130.toml --only
size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
--out build/signoff/g130-part1`` (35.5 minutes): 19 checks pass, slack 81
of 81 (setup +0.392 ns, hold +0.060 ns), power 41.76 mW, DRC, LVS and IR
drop pass; three fail::

    FAIL  crossings    22 of 23 items passed
            fail unlisted/shift: 4 crossings with no [[crossing]] entry: u_core.u_magnitude.u_tvg.rdata[9] (clk) to u_bsr.cells[8] (tck), ...
    FAIL  equiv        5 of 6 items passed
            fail registers: 4 of 4485 registers' next states differ from the synthesised netlist: u_bsr.cells[5], u_bsr.cells[6], u_bsr.cells[7], u_bsr.cells[8]
    FAIL  rtl          5 of 6 items passed

The RTL's ``scan_out`` gate fed the chain ends into the boundary register's
capture of cells 5 to 8. Layout b moved it behind the boundary register,
where the locked bench's EXTEST run fails (below); from layout d on, the
scan stitch adds the gate beside the boundary cell, ahead of its core input,
as release 1.4's spare did (design review R7-1).

Layout e, the same checks with ``design`` and ``gatesim`` (``--out
build/signoff/g130-part2``, stopped after the timing checks): slack 81 of
81, clocks 53 of 53, sdc, constrained and exceptions pass. The SRAM clock
buffers and their nets carried one name, which the command's netlist reader
refused (rtl, structure, equiv, crossings, power, ir), and seven of the new
clock nets read as partly without parasitics. The electrical check found a
clock leaf with a fanout of 10 (``clkbuf_leaf_8__00491_``, at most 8) and a
routed net of 311 fF on ``_44774_/X`` (at most 300). Layout g names the
buffers apart, keeps the leaf's fanout and repairs capacitance and slew on
the extracted wires in its ECO stage. ``make g130-final-simulations`` on
layout e passed: boundary register with and without SDF at both corners,
BIST (63 runs without delays, both SDF runs), all at 7.692 ns.

Bench, coverage and mutants
---------------------------

On the RTL of commit 9f39dd6 (``scan_out`` gate in the core): ``--only
lock,design,bench`` passes, all ten runs, 113 s together; ``--only
coverage,mutants --out build/signoff/g130-mutants`` fails, 25 of 30 over all
modules: mutant 30 fell on the gate's select pin, which no RTL bench can
show since both of its data pins are tied low there. On the RTL of commit
8e7d79d (gate behind the boundary register) the ``jtag`` run fails::

    ERROR 159763.300 ns: EXTEST pattern 1: output cell 5 holds 1, pad 0

On the grade's RTL from commit eeb761e on (release 1.5's files alone),
``signoff run signoff/cinnabar_g130.toml --only
lock,design,bench,coverage,mutants --out build/signoff/g130-mutants2`` (13
minutes 20 seconds)::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_block_cycles=5572 lines_percent=99.50 branches_percent=98.91 mutants_percent=86.67 control_mutants_percent=70.0

The survivors are release 1.5's: 1, 12, 13 and 23 over all modules, 90, 92,
96, 103, 108 and 109 in control logic (Verification chapter, section
Mutants).

``make g130-overrun-at-grade-period`` (the overrun run at 7.692 ns from a
trial design file) fails that run, as it must, on::

    ERROR 10859153.100 ns: STATUS in the first hold: ping 1's last block still in the engine: register 0x0002 reads 0x0000000a, expected 0x00000001 (mask 0x00000001)
