# Cinnabar-RLP

Cinnabar-RLP is the range-line processor of a side-scan sonar towfish: a full
chip in IHP SG13G2 with 74 pads, eleven single-port SRAMs and about 30,000
cells, clocked at 118 MHz. It takes complex baseband samples for the port and
starboard channels, pulse-compresses each by overlap-save against that side's
chirp replica (512-point FFT, replica multiply, inverse FFT), forms magnitude
and time-varied gain, tracks the bottom, resamples each line from slant to
ground range and sends one 8-bit line per side per ping. The host configures
it over SPI; boundary scan, four scan chains and memory BIST serve production
test. The specification is in [doc/](doc/index.rst), starting with the
interface chapter.

<img src="doc/layout.png" width="420" alt="routed layout of cinnabar">

The picture is the routed layout of sign-off run R006 (flow of commit 50b8993): the staging SRAMs on the west
edge, the four engine banks around the butterfly channel in the middle, the
replica memory on the south edge, the line memories and the gain memory on
the north and east edges, inside the 74-pad ring.

**Status: SIGNOFF PASS** in sign-off run R006, the whole command on the
configuration of commit f450d52 and the layout that `make gds` builds from
the flow inputs of that commit, with the project's own checks passing on the
same layout. The two were run one after the other on a layout built
beforehand, not as a single `make signoff` from a clean checkout.

Closed: timing in all four modes at the slow, typical and fast corners,
the electrical limits, placement, routing on Metal1 to Metal5, the power grid
and static IR drop, DRC with fill and seal ring, LVS, equivalence with the
synthesized netlist and the RTL, the testbench on RTL and on both netlists,
coverage and mutants, and the project's own checks for utilization, idle
power, spares, decap, TopMetal2 spacing, scan and four-state reset. Open:
the kit's extra DRC rules, which a release leaves out at this size and which
were not run; the own clock-slew check, which no constraint needs and which
fails on 42 clock drivers without parasitics in the flow's own extraction;
and the limits of the hand-off timing models of a padded die, listed in the
integration notes.

## Targets and results

Figures come from sign-off run R006 (commit f450d52, layout built by
`make gds` from the flow of commit 50b8993, unchanged since) and the own checks on that layout, unless the row says otherwise.

| target | specification | measured | judged by |
|---|---|---|---|
| core clock | 118 MHz (8.474 ns) at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns setup uncertainty | setup slack +0.616 ns, every mode and corner met | sign-off slack, R006 |
| hold | met at slow and fast, 0.05 ns uncertainty | hold slack +0.056 ns | sign-off slack, R006 |
| modes | func, shift (25 MHz), mbist, bscan | 81 of 81 slack items | sign-off slack, R006 |
| port budgets | samples 22 ns in; line port 15 ns out against line_clk; SPI 45 ns each way | met | sign-off sdc and slack, R006 |
| throughput | at most 6,000 cycles a block | 5,573 cycles (BLOCK_CYCLES) | testbench workload run, R006 |
| size | about 31,000 cells, ENGINE_MULTIPLIERS set | 29,953 cells with 2 multipliers (24,683 with 1, run R001) | synthesis count, R006 |
| utilization | 52% | 51.7% at placement | own check_floorplan, CI |
| static IR drop | under 2% at 1.25 times full load (1.6% at 1 x) | 0.48% at full load (5.7 mV), 0.60% at 1.25 times | sign-off ir, R006 |
| idle power | standard cells at most 15% of full load | 11.8% (4.16 of 35.24 mW) | own idle-power check, R006 layout |
| spare cells | every instance within 150 um, about 1.5% of cell area | 137.1 um at most, 1.42% | own spare check, R006 layout |
| decap | at least half the free row space | 95.2% | own decap check, R006 layout |
| scan | four balanced chains on dedicated pads | 1,065, 1,066, 1,065, 1,065 flops, each flushed | own scan-shift simulation, R006 layout |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | no violation | own check on the GDS, R006 layout |
| layers | signals Metal1 to Metal5; power Metal5, TopMetal1, TopMetal2 | met | sign-off routing, R006 |
| GDS | seal ring and fill, DRC clean | DRC and density pass (896 bond-pad-to-pad markers not counted, as the command notes) | sign-off drc, R006 |
| LVS | layout matches the netlist | 26 of 26 items | sign-off lvs, R006 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | sign-off command, R006 |

## Building and testing

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow
platform under `$FLOW_HOME`, KLayout, Verilator, Python 3 with NumPy and
pytest, and the sign-off command `signoff`, which is the project's sign-off
(only `SIGNOFF PASS` is signed off). Synthesis, place and route, simulation
and equivalence run on the tools named in [tools/README.rst](tools/README.rst),
which holds everything specific to them.

The test command is `make ci`. It runs the reference model's tests, the
sign-off command's lock, design, bench and mutant checks, the flow from
synthesis through stitched global placement with its constraint, floorplan and
equivalence checks and the early sign-off run, and the own checks' self-tests
(about 15 minutes). `.ci/run` installs what it needs and calls it.

| command | result |
|---|---|
| `make gds` | the layout from synthesis to GDS with seal ring and fill, in `build/cinnabar/` (about 12 minutes) |
| `make signoff` | `make gds`, the whole sign-off command, then the own checks |
| `make own-checks` | the project's own checks on the final views ([doc/signoff.rst](doc/signoff.rst)) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, LVS netlist, SPEF and SDC per mode, and the pad map |
| `python3 -m model.gen_cases` | regenerates the testbench's cases in `tests/cases/` |

A stage is redone when the content of its inputs changes. `build/` holds
every result and is not committed.

## Records

[runs/](runs/) holds the table of runs and a record of each run that decided
something, with excerpts of the sign-off reports. No sign-off item is
pending. The Design review chapter lists the review findings with what
covers each.
