Own sign-off checks
===================

The sign-off command judges timing, the electrical limits, the layout, DRC,
LVS, the testbench and equivalence. The targets of the Specification chapter
that it does not measure are held by the short scripts below, which run on
the final layout and netlist next to it. Each script prints one line for
every fault and a summary, and exits with 1 on a fault or when it cannot
run: a missing file, an unread section or line, a tool that fails or runs
past its time-out. The make targets are in ``scripts/own.mk``, and the
simulator command of the simulations is in ``tools/sim.mk``.

.. list-table::
   :header-rows: 1
   :widths: 22 34 24 20

   * - target
     - rule
     - script
     - make target
   * - TopMetal2 spacing
     - 5 um between TopMetal2 shapes where one is wider than 5 um and they
       run side by side for more than 50 um
     - ``check_tm2_spacing.py``
     - ``own-tm2-spacing``
   * - the kit's DRC in the pad ring
     - no marker of the kit's main or extra rules in the pad ring, cuts
       inside the pads included, but those that the kit's ring cells make by
       themselves
     - ``check_pad_ring_drc.py``
     - ``own-pad-ring-drc``
   * - spare cells
     - every cell centre within 150 um of a spare cell, spare area 1.0% to
       2.5% of the cell area, every spare input tied, and a spare cell given
       to an ECO counted as a logic cell with every input driven
     - ``check_spares.py``
     - ``own-spares``
   * - decap
     - decap in at least 50% of the row area left free by the cells
     - ``check_decap.py``
     - ``own-decap``
   * - clock-path slew
     - slew at every clock pin within the SDC's
       ``set_max_transition -clock_path``, in every mode and corner
     - ``check_clock_slew.tcl``
     - ``own-clock-slew``
   * - reset to known outputs
     - no control output X later than 100 ``clk`` cycles after reset
     - ``fourstate_reset.py``
     - ``own-fourstate``, ``own-fourstate-netlist``
   * - idle power
     - idle standard-cell power at most 15% of full load, and at most 3.0 mW
       from release 1.1
     - ``idle_power.py``
     - ``own-idle-power``
   * - power by unit
     - a report, judged by nothing
     - ``power_breakdown.py``
     - ``own-power-breakdown``, ``own-power-period``
   * - scan
     - four chains that shift, balanced within one flop, holding every scan
       flop
     - ``scan_shift.py``
     - ``own-scan-shift``
   * - ``scan_out`` in normal operation
     - ``scan_out[3:0]`` at 0 at every ``clk`` edge after reset in the
       workload run on the final netlist
     - ``eco/scan_out_test.py``
     - ``g130-scan-out-test``, ``g118-scan-out-test``
   * - masks of a metal-only change
     - no layer of the GDS differs from release 1.3 outside the change's
       listed layers
     - ``eco/mask_diff.py``
     - ``eco-mask-diff``, ``eco-mask-diff-selftest`` (releases 1.4 and
       1.5, at commit 158dff2)

``make own-checks`` runs all of them on the final views, and
``make own-selftest`` runs every check on its bad inputs and on matching good
inputs. The self-test fails unless each check fails on its bad input with the
expected reason and passes on its good input, and it needs about ten seconds.
The pad-ring check has a self-test of its own, ``make own-pad-ring-selftest``
(about five minutes, since it runs the kit's decks four times); both are in
``make ci``.

``make g130-own-checks`` and ``make g118-own-checks`` run them on a grade's
final views, ``make g130-final-simulations`` and ``make
g118-final-simulations`` the final-netlist simulations, each at the grade's
period and into the grade's own folders (``build/own_g130``,
``build/own_g118`` and the like). Run alone, ``make own-checks`` takes the
final views from ``build/cinnabar/final`` (``cinnabar.gds``,
``cinnabar.def``, ``cinnabar.v`` and ``cinnabar_CORNER.spef`` for each
corner). Each path can be set on the make command line (``OWN_GDS``,
``OWN_DEF``, ``OWN_NETLIST``, ``OWN_FINAL``, ``OWN_TECH_LEF``,
``OWN_IDLE_ACTIVITY``, ``OWN_FULL_ACTIVITY``, and ``OWN_POWER_SPEF``, which
is left empty for a pre-layout power estimate).

Release 1.4 is a metal-only change of the release 1.3 layout
(Floorplan chapter, section Metal-only change of release 1.4), built in
``build/cinnabar_eco``. ``make eco-own-checks`` runs every own check on its
final views into ``build/own_eco``, with the sign-off power table of the
``cinnabar_eco1`` configuration, and ``make eco-final-simulations`` runs the
final-netlist simulations on its netlist and SDF into ``build/bist_eco``,
``build/bscan_eco`` and ``build/final_sim_eco``, then the two ``scan_out``
runs and the mask comparison. ``make signoff`` runs both after the release
1.3 checks.

Release 1.5 is a functional change of the release 1.4 layout (Floorplan
chapter, section Functional change of release 1.5), built in
``build/cinnabar_eco2`` and judged by the ``cinnabar_eco2`` configuration,
which names release 1.5's design file (``designs/cinnabar_r15.json``, the
patched RTL and bench copies in ``build/cinnabar_r15``) and its copy of the
BIST bench. ``make eco2-own-checks`` and ``make eco2-final-simulations`` run
the own checks, the final-netlist simulations with the patched bench and
RTL (the BSDL then carries IDCODE version 2), the ``scan_out`` run on the
release 1.5 netlist and the mask comparison against release 1.4, where only
TopVia1, TopMetal1, TopVia2, TopMetal2 and their fill must stay. ``make
eco2-plan-proof`` proves the graft plan on the release synthesis equal to
the patched synthesis, and ``make eco2-report`` writes the ECO report.
``make signoff`` runs them after the release 1.4 checks. The configurations
run one after the other, since a whole sign-off of this layout keeps every
core of the machine busy, and one whole sign-off runs at a time.

The ``scan_out`` check is a patch (``eco/scan_out_zero.patch``) that make
applies to a copy of ``tb/cinnabar_tb.sv``, since the bench is locked. From
the first release of ``rst_n`` it fails the run at any rising ``clk`` edge
with ``test_mode`` and ``scan_en`` at 0 where ``scan_out`` is not 0, X and Z
included, naming the time and the bits. ``eco/scan_out_test.py`` runs the
workload on a final netlist at zero delay. On the release 1.4 netlist the
run must end with its pass line. On the release 1.3 netlist it must fail
with only ``scan_out`` errors and all four bits named, which shows that the
check fails where it should. Before the first release of ``rst_n`` the
netlist is X and the boundary cells' select is known only after the TAP
reset, so nothing is checked there, and the run never leaves functional
mode. Glitches between edges are not seen.

``eco/mask_diff.py`` compares the release 1.3 and release 1.4 GDS layer by
layer as merged geometry, so a wire split in two is no change, and fails if
a layer outside the list in ``eco/eco.mk`` differs (Metal2, Via1, Via2,
Metal3, Via3, Metal4, and the fill of Metal2 to Metal4). Its self-test
(``tests/cases/bad_mask_diff``) must fail on a Metal5 wire that is not
listed, pass once Metal5 is listed, and take a split Metal3 wire as the
same. A full comparison takes about five minutes.

TopMetal2 spacing
-----------------

``check_tm2_spacing.py GDS TOPCELL`` merges every TopMetal2 shape (layer
134/0) under the top cell. The parts wider than 5 um are found by shrinking
the merged shapes by 2.5 um on each side and growing them back, so a line of
exactly 5 um does not count as wide. Every pair of facing edges closer than
5 um whose projection onto each other is longer than 50 um is then reported
if one of the two edges lies on a wide part. Notches within one shape count
like gaps between shapes. Each violation is printed with both edges in um.
The rule covers the power ring, mesh and pad straps as well as any signal
that reaches TopMetal2.

The bad input is written by ``tests/cases/bad_tm2_spacing/make_gds.py``: two
10 um lines 4 um apart over 100 um, and a 6 um line 3 um from a 2 um line over
200 um. Both are reported. Its good input holds the cases just inside the
rule: wide lines exactly 5 um apart, 5 um lines 2 um apart, wide lines 3 um
apart over exactly 50 um, and a wide line drawn as two abutting halves.

Not covered: the edges are judged without regard to what lies between them,
so a short shape between two long ones does not shield them. Inductor
regions are not excluded, since the chip has none.

Pad ring DRC
------------

The sign-off command's DRC reads no cut inside a pad cell, so a via of the
layout that lands on a pad's own cuts passes it. ``check_pad_ring_drc.py
GDS TOPCELL OUTDIR`` cuts the pad ring out of the GDS and runs the kit's DRC
runner (``run_drc.py`` of the kit's KLayout set-up) on it with its main rules
and its extra rules (``sg13g2_maximal.drc``); density is left out, since the
cut holds only part of each density window, and the sign-off command judges
density on the whole die. The band runs from the die's edge to 10 um inside
the corner cells' inner edges, which takes in the pad straps and the outer
part of the core ring. Two cuts are judged side by side:

- ``design.gds``: the kit's ring cells (pads, corners, I/O fillers, bond
  pads) as whole instances, and every other shape of the layout in the band
  (seal ring, power grid, wires, vias, fill) cut to the band and flattened;
- ``kit.gds``: the same ring cells in the same places, and nothing else.

A marker that the second cut has too, for the same rule in the same cell,
orientation and place in that cell (or at the same place in the top cell),
is one that the kit's cells make by themselves where they stand, such as
Pad.fR where a bond pad meets its I/O cell, Pad.kR and Pad.d1R at the bond
pads, and TM1.b and TM2.b in the VDD pad; it is listed and not counted. A
marker within 1 um of the cut's inner edge comes from the cut (a via or fill
shape cut in two) and is listed and not counted; that edge lies 10 um
outside the pads, where the sign-off's DRC reads the layout. Every other
marker counts, and the check prints each rule's counts with up to three
places. It fails when either run does not finish, when the runner's exit is
other than 0 or 1 (1 with its line that violations were found), when a
rule table's run has no closing line, when the extra rules did not run, or
when the two runs ran different tables. The two runs take about ten
minutes on the full die, with four processes each.

The self-test (``tests/cases/bad_pad_ring/make_gds.py``) builds two rings of
442.48 um from the kit's four corner cells and one VDD pad, with a TopMetal2
strap of 20 um from the pad's ``vdd`` rail into the core. The bad ring adds
the TopVia2 array of 33 by 7 cuts with its TopMetal1 and TopMetal2 plates on
that rail, as the power grid drew it before commit a5b38c3, and must fail
with TV2.a and TV2.b counted (364 and 1,000 markers); the good ring must
pass, with the VDD pad's own TM1.b and TM2.b listed as the kit's; a missing
GDS must fail.

Not covered: the band ends 10 um inside the corners, so the check does not
look at the core, where the sign-off command reads every layer but the
insides of the kit's SRAM macros, which it takes as black boxes; a marker of
the layout that coincides exactly with one of the kit's cells' own markers
is not counted; markers are compared by their boxes.

Spare cells
-----------

Spare cells are the instances whose names start with ``spare_``, written
``spare_<group>_<cell>``, so that ``spare_12_nand2`` belongs to group 12. A
group holds gates, a mux, a scan flop and the tie cells that hold their
inputs. ``check_spares.py DEF LEF...`` reads the placed DEF and the LEF of
every cell in it. Every other standard cell (LEF class CORE, without fill and
decap) must have its centre within 150 um of the centre of a spare cell. The
spare area must lie between 1.0% and 2.5% of the standard-cell area, spares
included, against the specification's 1.5%. Every input pin of a spare cell
must be on a net that holds a tie cell. The script reports the farthest cell,
the spare share and each uncovered cell and untied pin, and it fails on any
cell that is not placed.

A metal-only ECO takes spare cells into the logic. A spare cell with inputs
whose output net holds a pin of another instance or a port is taken as given
to an ECO. It is listed with its master and the nets on its pins, every one
of its inputs must be on a driven net (a net with a port or an output pin),
and from then on it counts as a logic cell. It must lie within 150 um of a
remaining spare cell like any other cell, and its area leaves the spare
share. Tie cells have no inputs and are never given. A group that gave a
cell still counts through the tied cells that remain in it. A cell that is
out of reach only because the spares near it were given is named as such in
the failure.

``tests/cases/bad_spares/make_def.py`` places about 7,300 kit cells over a
600 um block and writes seven cases. ``far.def`` has all nine groups in one
corner, ``large.def`` four times the spare area, and ``untied.def`` one group
without its tie net. Each fails for its own reason. ``good.def``, with the
groups on a 200 um grid, passes with the farthest cell at 141 um and a share
of 1.8%. ``good_eco.def`` gives the mux of the centre group (A1 from a cell
output, S from a port, X to a cell input, A0 left on the tie net) and passes
with that mux listed. ``eco_far.def`` moves the grid 35 um west, which alone
passes at 144.5 um, and gives the flops of the three east groups, so that
four cells on the east edge fall beyond 150 um. ``eco_floating.def`` gives
the mux with A1 on a net that has no driver and S on no net, and fails on
its two floating inputs.

Not covered: the distance is measured between centres, not along the route
an ECO would take. The check does not judge which cells a group holds, nor
what a given cell computes.

Decap
-----

``check_decap.py DEF LEF...`` takes the row area from the DEF's rows and the
LEF's site, and subtracts the area of every placed standard cell other than
fill and decap. Decap cells (``sg13g2_decap_*``) must cover at least 50% of
the rest. The script prints the row, cell, free, decap and fill areas.

``tests/cases/bad_decap/make_def.py`` writes 100 rows with cells on 40% of
their area and decap in 45% (``bad.def``) or 60% (``good.def``) of the free
space, the rest being fill. The first fails and the second passes. A DEF
read with the technology LEF alone fails, because its cells are unknown.

Not covered: overlaps and placement legality, which the sign-off placement
check judges. Rows under macros must have been cut by the flow, or they count
as free space.

Clock-path slew
---------------

``check_clock_slew.tcl`` runs in OpenROAD for one mode and one corner, and the
make target runs it for each of the modes ``func``, ``shift``, ``mbist`` and
``bscan`` at the slow, typical and fast corners. It reads the technology and
cell LEF, the DEF, the corner's Liberty of the cells, pads and SRAMs, the
corner's SPEF and the mode's SDC, with every clock propagated. The limits are
recorded as the SDC sets them, so a limit set through a variable or a sourced
file is seen as well. Every pin that carries a clock (ports, buffers,
inverters, clock gates, muxes and the clock pins of flops, latches and SRAMs)
is written with its slew and limit to
``build/own/clock_slew/MODE-CORNER.txt``. The run fails on a pin over its
limit, and on a clock net whose driver has no parasitics.

Every mode sets ``set_max_transition -clock_path 0.35`` on all its clocks (the
Clocking chapter of the specification derives the value), and
``make own-checks`` runs all twelve mode and corner pairs. The pad cells'
outer pins and the bond pads (``OWN_BOARD_PINS``) carry the board's edge that
the SDC sets at the ports, so they are counted but not judged, as the sign-off
command does for the pad pins that face the board. A pattern there that
matches no pin fails the run.

The SPEF is the flow's own, one file a corner, from the extraction described
under Extraction below. Before that extraction was mended, 42 clock drivers of
the layout of sign-off run R005 had no parasitics, and the check failed on
every mode and corner for that reason alone.

``tests/cases/bad_clock_slew`` writes a clock tree of a buffer, a clock mux, a
clock gate and 16 flops with a 0.5 ns clock-path limit. With 1.5 pF on the
gated clock net (``heavy.spef``) 17 pins are over the limit at the slow corner
and the run fails. With 20 fF (``light.spef``) the worst slew is 0.44 ns and it
passes. A missing SPEF fails the run.

Not covered: pins inside hard macros, and the path from the board to the
``clk`` pad, which the SDC's driving cell stands for.

Extraction
----------

The flow extracts the final layout once, with the kit's OpenRCX rules, and
writes one SPEF a corner from it (``cinnabar_CORNER.spef``). The rules hold a
single process corner, so the slow corner takes the capacitance 12% up and the
fast corner 12% down, as the sign-off command does. Two faults of the flow's
extraction were found and mended at their cause:

* The boundary register keeps its ports through synthesis, so its cells came
  out of linking with a bare hierarchy divider in their names. Readers of the
  flat DEF and SPEF took those names for hierarchy and dropped every net that
  touched such a cell, 42 clock nets among them. The finishing stage now
  escapes the divider, as the rest of the flat netlist has it.
* The platform's estimate settings write a via resistance of 2 ohm, a tenth
  of the kit's, into the technology, and the saved databases keep it. The
  extraction took it from there, so a clock net read 237 ohm where sign-off
  read 822, and a hold path into a lockup latch passed in the flow by 0.09 ns
  and failed at sign-off by 0.025 ns. The cut resistances of the technology
  LEF are now put back before every extraction.

The power figures rest on these parasitics:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - figure
     - corner
     - parasitics
   * - sign-off power and IR drop
     - typical
     - the sign-off command's own extraction of the final DEF
   * - own idle and full-load standard-cell power
     - typical
     - the flow's extraction, ``cinnabar_typ_1p20V_25C.spef``
   * - own clock-path slew
     - each corner
     - the flow's extraction of that corner

Reset to known outputs
----------------------

``fourstate_reset.py`` runs ``tb/fourstate_tb.sv`` around ``cinnabar`` in the
simulator's four-state mode, on the RTL of ``design.json`` or, with
``--netlist``, on a netlist with the kit's cell models. All flops start at X.
``rst_n`` is held low for 200 ns and ``trst_n`` for 100 ns from time zero,
``clk``, ``smp_clk`` and ``tck`` run, and every other input rests at its idle
value.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - value
   * - ``smp_valid``, ``smp_data``, ``smp_word``, ``smp_ping``
     - 0
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - 0
   * - ``spi_sclk``, ``spi_mosi``
     - 0
   * - ``spi_cs_n``, ``tms``, ``tdi``
     - 1

From the 100th ``clk`` cycle after the later release to the 500th,
``line_clk``, ``line_valid``, ``line_start``, ``irq``, ``spi_miso``, ``tdo``
and ``scan_out[3:0]`` are sampled at both ``clk`` edges and must never be X.
``spi_miso`` and ``tdo`` may float while their enables are low, so only X
counts against them, and an X enable shows as X at the pad. The RTL takes the
two kit cells that it instantiates, ``sg13g2_slgcp_1`` and ``sg13g2_mux2_1``,
from the project's own behavioural models in ``tb/cells``, and the SRAMs and pads from the
kit's models with ``FUNCTIONAL`` defined. The simulator command is
``SIM_RUN`` in ``tools/sim.mk``.

The bad input is ``tests/cases/bad_fourstate_reset/plusargs``, which leaves
``rst_n`` high from time zero. ``line_clk``, ``line_valid``, ``line_start``
and ``irq`` then stay X and the run fails. The self-test also shows that a
simulator that exits with an error and a run past its time-out both fail.

Not covered: ``line_data``, which is data, and outputs during the first 100
cycles. On the RTL an ``if`` or ``case`` on an X condition takes a branch and
can hide an X, so the run on the netlist, whose cell models carry X through,
is the one that holds the target.

Idle power
----------

``scripts/activity_window.py NETLIST`` runs the bench's workload on the
netlist and requires ``BENCH PASS``. It reads the windows that the bench
prints as ``FIGURE idle_start_ns``, ``idle_end_ns``, ``full_start_ns`` and
``full_end_ns``, and simulates each window again, dumping it alone to
``idle.vcd`` and ``full.vcd`` under the scope ``activity_tb/bench/dut``.

``idle_power.py`` reads the netlist, the ``func`` SDC, the typical Liberty,
the SPEF when it is given, and one activity file (VCD, or SAIF by its suffix)
for each window into OpenSTA. Standard-cell power is the sum of the
sequential, combinational and clock groups, so the SRAMs and pads are left
out. Idle must be at most 15% of full load. A window whose activity file
annotates fewer than 90% of the pins fails, because the power of the rest
would be guessed. Without a SPEF the script says that its figures are a
pre-layout estimate.

``tests/cases/bad_idle_power/make_case.py`` writes a gated 48-flop shift
register and three activity files of 1,000 cycles. With the gate closed in
the idle window the ratio is 1.1% and the check passes. ``busy.vcd``, an
idle window in which the gate stayed open and the data kept moving, gives
100% and fails.

Not covered: glitches, which the activity files of a zero-delay simulation do
not hold, and the SRAMs' share of the power budget.

Release 1.1 adds a bound of 3.0 mW on idle standard-cell power, beside the
limit of 15% of full load, so that the check fails above either
(``--idle-bound-mw``, ``OWN_IDLE_BOUND_MW`` in ``scripts/own.mk``). The
self-test shows the bound failing on the good case with a bound of 1e-9 mW.
``make own-power-period`` adds a third window of 102.8 us (one block of each
side at 2.5 MS/s) from the start of the full-load window and reports its
power, which nothing judges.

Power by unit
-------------

``power_breakdown.py`` reads instance power tables (the sign-off power
check's ``power/instances.tsv`` and the two tables that ``idle_power.py``
writes) and sums them by unit and by the timer's cell groups. The timer finds
the clock network on the netlist with the ``func`` constraints, as its power
report does, and every clock buffer goes to the clock tree's row. A
combinational cell is given to the unit of the first register or macro that
it feeds, since the flat netlist's generated names carry no hierarchy.
``make own-power-breakdown`` writes ``build/own/power_breakdown.txt``.

Full load, sign-off power check (typical corner, the workload's window), in
mW:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - release 1.0 (R010)
     - release 1.1 (R012)
     - change
   * - engine: banks, twiddles, replica, wrappers
     - 13.48
     - 12.66
     - -0.82
   * - engine: butterfly and multipliers
     - 8.96
     - 8.05
     - -0.91
   * - clock tree and root gates
     - 6.91
     - 5.98
     - -0.93
   * - pads
     - 6.75
     - 7.50
     - +0.75
   * - resampler and line memories
     - 4.70
     - 1.59
     - -3.11
   * - magnitude and gain
     - 3.15
     - 0.37
     - -2.78
   * - engine: bank ports
     - 1.97
     - 1.49
     - -0.48
   * - engine: sequencer
     - 1.46
     - 1.47
     - +0.01
   * - engine: read crossbar
     - 1.45
     - 1.24
     - -0.21
   * - sample input
     - 1.54
     - 0.58
     - -0.96
   * - engine: coefficient ports
     - 0.68
     - 0.29
     - -0.39
   * - registers
     - 0.58
     - 0.26
     - -0.32
   * - tracker, line port, TAP, BIST, SPI
     - 0.36
     - 0.36
     - 0.00
   * - spares, ties, decap and fill
     - 1.75
     - 1.35
     - -0.40
   * - total
     - 53.74
     - 43.21
     - -10.53

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - cell group
     - release 1.0 (R010)
     - release 1.1 (R012)
     - change
   * - sequential
     - 20.86
     - 12.67
     - -8.19
   * - macros
     - 13.10
     - 11.38
     - -1.72
   * - clock
     - 6.92
     - 6.10
     - -0.82
   * - pads
     - 6.75
     - 7.50
     - +0.75
   * - combinational
     - 6.11
     - 5.55
     - -0.56

In release 1.0, 2,587 flops loaded under an enable (9.76 mW) and 1,803 did
not (10.50 mW, 5.70 mW of it in the butterfly's 743). In release 1.1, 2,445
flops sit behind a gate of their own unit and take 4.26 mW at full load. The
clock group holds the tree and every clock gate, so it falls by less than the
tree's own row. The pads rise by 0.76 mW because the layout of releases
1.1 to 1.3 ends scan chain 0 on a flop that toggles in functional operation,
and ``scan_out[0]`` drives the board's 8 pF, against the Interface chapter's
0 outside test mode (review item R5-1). Release 1.4 holds the scan outputs
at 0 there, and the pads take 6.75 mW at full load again (sign-off power,
run R021).

The macro figures rest on the Liberty's state-dependent energies, with the
timer taking the states of ``A_MEN``, ``A_WEN`` and ``A_REN`` as
independent. Where ``A_MEN`` and ``A_REN`` move together, as in a line
memory read, this counts the read energy by the square of its duty cycle, so
the line memories' 0.008 mW of release 1.1 understates their reads (0.3 words
an output, about 0.2 mW by the datasheet energy of 26 pJ a read).

Idle, standard cells and pads (flow extraction, typical corner, the
workload's idle window), in mW:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - release 1.0 (R010)
     - release 1.1 (R012)
     - change
   * - sample input
     - 1.45
     - 0.46
     - -0.99
   * - clock tree and root gates
     - 1.38
     - 1.36
     - -0.02
   * - registers
     - 0.57
     - 0.16
     - -0.41
   * - line port, TAP, tracker, resampler, BIST
     - 0.25
     - 0.30
     - +0.05
   * - spares and other
     - 0.21
     - 0.16
     - -0.05
   * - standard cells in all
     - 3.849
     - 2.431
     - -1.418

Over the 102.8 us block period from the start of the full-load window
(``make own-power-period``, flow extraction, layout of R012) the standard
cells take 21.87 mW against the window's 24.74 mW, and the macros and pads
13.88 mW against 19.67 mW. The sign-off window therefore sits above the
average of a block period rather than below it.

Scan shift
----------

``scan_shift.py NETLIST`` holds ``test_mode`` and ``scan_en`` at 1, ``rst_n``
high, ``trst_n`` low and ``spi_cs_n`` low, runs ``clk`` at 40 ns and drives a
random pattern into ``scan_in[3:0]`` for twice the number of scan flops
(``sg13g2_sdf*``) plus 64 cycles. A chain's length is the delay at which
``scan_out[k]`` repeats ``scan_in[k]``, or its inverse, from then to the end
of the run. A chain with no such delay is broken. The four lengths must differ
by at most one flop and add up to the number of scan flops, without the
spare flops (``spare_*``), which are tied off. Lockup latches add no cycle.
The netlist starts at X, so a chain also has to clear the unknown state
within its length.

``tests/cases/bad_scan_shift/make_netlist.py`` writes a netlist of kit cells
with the chip's scan ports, a spare flop and chains of 5, 5, 4 and 5 flops,
one with a lockup latch, which passes. Its copy with chain 2 cut after its
second flop fails as broken, and a copy with chains of 5, 5, 3 and 5 fails as
unbalanced.

Not covered: capture, which the sign-off timing and the equivalence check
cover for the shift mode, and the order of the flops along a chain.

Results
-------

Every check ran in ``make signoff`` of run R013, from a fresh clone of commit
06ea8d2 (release 1.1), on the layout that run built, whose DEF is identical
to that of run R012. Release 1.0's results are in run R010.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - check
     - data
     - result
   * - TopMetal2 spacing
     - final GDS with seal ring and fill
     - pass: 135 shapes, 100 wide parts, no violation
   * - spare cells
     - final DEF
     - pass: 528 spare cells in 66 groups, farthest cell 133.1 um, 1.42% of
       the cell area, no untied input
   * - decap
     - final DEF
     - pass: decap in 95.3% of the free row area
   * - clock-path slew
     - final DEF and the flow's SPEF of each corner, all four modes
     - pass: worst 0.288 ns at the slow corner, 0.249 ns typical and
       0.220 ns fast, against 0.35 ns; no clock driver without parasitics
   * - reset to known outputs
     - final netlist
     - pass
   * - idle power
     - final netlist, the workload's windows, typical corner, the flow's
       typical SPEF
     - pass: idle 2.431 mW is 9.8% of 24.740 mW, under the bound of 3.0 mW
   * - scan shift
     - final netlist, 4,281 scan flops
     - pass: chains of 1,070, 1,071, 1,070 and 1,070 flops

In the idle window the clock tree accounts for 1.392 mW and the sequential
cells for 0.814 mW of the standard-cell power.

Release 2.0: the 130 MHz grade
------------------------------

``make g130-own-checks`` and ``make g130-final-simulations``
(``scripts/g130_checks.mk``) run the same scripts on the grade's final
layout in ``build/cinnabar_g130/final``, with the grade's constraints
(``constraints/g130/``) and its ``clk`` period, which the make include reads
once from ``constraints/g130/period.sdc``. Options with the release's
defaults carry it: ``OWN_SDC_DIR``, ``OWN_DESIGN`` and ``OWN_CLK_PERIOD_NS``
for the clock-slew, activity and power checks, ``BIST_PERIOD_NS`` and
``BSCAN_PERIOD_NS`` for the final-netlist simulations, and the ``scan_out``
run takes the period on its simulator command, which it must echo. The
activity windows run release 1.5's bench of the grade's design file at that
period, and the idle-power check fails unless the constraints give ``clk``
the same period. Self-tests fail on a bench that ignores the period, on
constraints at another period, on a boundary-register run whose core clock
cannot toggle, and on a ``scan_out`` run without the period. The four-state
reset check runs the locked four-state harness, whose clock is its own
(8.474 ns, without delays). ``make g130-pad-map-check``, part of
``make g130-own-checks`` after run R030, writes the grade's pad map and BSDL
and compares the pad map with release 1.5's ``doc/pad_map.rst``; ``make
handoff-g130`` does the same and also holds the hand-off's SDC to ``clk`` at
the grade's period.

Results of run R030 (``make signoff`` from a fresh clone of commit 060e61a):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - placed utilization
     - 52.0% of a 1,672.3 x 1,674.5 um core
   * - spare cells
     - 528 in 66 groups, farthest cell 132.0 um, 1.46% of cell area
   * - decap
     - 95.4% of the free row space
   * - TopMetal2 spacing
     - 0 violations
   * - clock-path slew
     - pass in every mode and corner, worst 0.314 ns (func, slow)
   * - reset to known outputs
     - pass
   * - idle power
     - 2.446 mW, 9.8% of 24.870 mW, under the bound of 3.0 mW
   * - scan shift
     - 4 chains of 1,087 to 1,088 flops
   * - ``scan_out`` at 0 in a functional run
     - pass, workload at 7.692 ns
   * - BIST on the final netlist
     - 63 runs without delays, 2 with the slow and 2 with the fast SDF, pass
   * - boundary register on the final netlist
     - 277 records without delays and with both SDF files, pass
   * - pad map and BSDL (run R031)
     - BSDL equal to release 1.5's; pad map fails the comparison on its
       coordinates, the die being 2,385 um against 2,378 um (Design review
       chapter, R7-6)

Release 2.1: the grade on release 1.5's die
-------------------------------------------

The same checks and simulations run on release 2.1's layout. ``make
g130-pad-map-check`` now passes: the grade's pad map equals release 1.5's
in every line, the coordinates of each pad and bond pad included. ``make
g130-pad-map-selftest``, part of ``make g130-own-checks``, moves
``u_pad_clk`` by one pad site (1 um) in a copy of the placed layout and
requires the comparison to fail and to name that pad's line alone; ``make
g130-pad-map-placed`` compares the placed layout's pad map in ``make ci``.

Results of run R036 (``make signoff`` from a fresh clone of commit
3e50cb0):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - placed utilization
     - 52.4% of a 1,667.5 x 1,667.0 um core
   * - spare cells
     - 552 in 69 groups, farthest cell 129.0 um, 1.52% of cell area
   * - decap
     - 95.3% of the free row space
   * - TopMetal2 spacing
     - 0 violations
   * - clock-path slew
     - pass in every mode and corner, worst 0.3496 ns (func, slow, at
       ``u_cg_resampler``'s clock pin; Design review chapter, R8-2)
   * - reset to known outputs
     - pass
   * - idle power
     - 2.161 mW, 9.0% of 24.000 mW, under the bound of 3.0 mW
   * - scan shift
     - 4 chains of 1,087 to 1,088 flops
   * - ``scan_out`` at 0 in a functional run
     - pass, workload at 7.692 ns
   * - BIST on the final netlist
     - 63 runs without delays, 2 with the slow and 2 with the fast SDF, pass
   * - boundary register on the final netlist
     - 277 records without delays and with both SDF files, pass
   * - pad map and its selftest
     - equal to release 1.5's; the moved pad fails the comparison

Run R035, at the commit before, failed the clock-path slew check at
0.441 ns (Design review chapter, R8-1).

Release 2.2: the mended grade
-----------------------------

The same checks and simulations run on release 2.2's layout. Results of run
R047 (``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit
8f4eb08, on the layout without the TopVia2 arrays over the VDD pads' cuts);
run R041, on the layout of commit 0ef6ed8, gave the same results but for the
pad-ring check, which did not exist then and fails on that GDS (run R046):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - placed utilization
     - 52.4% of a 1,667.5 x 1,667.0 um core
   * - spare cells
     - 544 in 68 groups, farthest cell 130.1 um, 1.49% of cell area
   * - decap
     - 95.2% of the free row space
   * - TopMetal2 spacing
     - 0 violations
   * - the kit's DRC in the pad ring
     - pass: no marker counted; the kit's cells' own (Pad.fR, Pad.kR,
       Pad.d1R) and 148 TV2.a and other markers at the cut listed
   * - clock-path slew
     - pass in every mode and corner, worst 0.278 ns (func, slow)
   * - reset to known outputs
     - pass
   * - idle power
     - 2.323 mW, 9.4% of 24.730 mW, under the bound of 3.0 mW
   * - scan shift
     - 4 chains of 1,088 to 1,089 flops
   * - ``scan_out`` at 0 in a functional run
     - pass, workload at 7.692 ns
   * - BIST on the final netlist
     - 63 runs without delays, 2 with the slow and 2 with the fast SDF, pass
   * - boundary register on the final netlist
     - 277 records without delays and with both SDF files, pass
   * - pad map and its selftest
     - equal to release 1.5's; the moved pad fails the comparison

Run R040, on the same layout at commit b0e5cf2, failed two of the
final-netlist steps. The boundary-register run with the slow SDF counted a
setup violation, 10 ps short, at the ``clk`` pad's own cell while the core
clock ran, which samples a free-running clock; such violations are now
printed and not counted (Verification chapter, section Boundary register).
The BIST timing self-test no longer failed at a 6.8 ns period, since the
layout's slow SRAM reads fit it, and now runs at 6.4 ns.

Release 1.6: the mended 118 MHz grade
-------------------------------------

``make g118-own-checks`` and ``make g118-final-simulations`` run the same
scripts and simulations on release 1.6's layout in
``build/cinnabar_g118/final``, with release 1.5's constraints
(``constraints/``) and ``clk`` at 8.474 ns, which the make include reads
from ``constraints/func.sdc``; the activity windows and the final-netlist
BIST, boundary-register and ``scan_out`` runs take release 1.5's bench at
that period. Results of run R048 (``make signoff-g118
SIGNOFF_FLAGS=--release`` from a fresh clone of commit 8f4eb08, on the
layout without the TopVia2 arrays over the VDD pads' cuts); run R044, on the
layout of commit 76b4437, gave the same results but for the pad-ring check,
which did not exist then and fails on that layout's GDS (run R046):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - placed utilization
     - 52.3% of a 1,667.5 x 1,667.0 um core
   * - spare cells
     - 544 in 68 groups, farthest cell 127.8 um, 1.48% of cell area
   * - decap
     - 95.3% of the free row space
   * - TopMetal2 spacing
     - 0 violations
   * - the kit's DRC in the pad ring
     - pass: no marker counted; the kit's cells' own (Pad.fR, Pad.kR,
       Pad.d1R) and the markers at the cut listed
   * - clock-path slew
     - pass in every mode and corner, worst 0.329 ns (slow), 0.278 ns
       typical, 0.238 ns fast
   * - reset to known outputs
     - pass
   * - idle power
     - 2.477 mW, 10.1% of 24.470 mW, under the bound of 3.0 mW
   * - scan shift
     - 4 chains of 1,088 to 1,089 flops
   * - ``scan_out`` at 0 in a functional run
     - pass, workload at 8.474 ns
   * - BIST on the final netlist
     - 63 runs without delays, 2 with the slow and 2 with the fast SDF, pass
   * - boundary register on the final netlist
     - 277 records without delays and with both SDF files, pass
   * - pad map and its selftest
     - equal to release 1.5's; the moved pad fails the comparison
