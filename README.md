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

The picture is the routed layout of the closing run R010 (commit 19e45a1): the
staging SRAMs on the west edge, the four engine banks around the butterfly
channel in the middle, the replica memory on the south edge, the line
memories and the gain memory on the north and east edges, inside the 74-pad
ring.

**Status: release 1.0, SIGNOFF PASS.** Run R010 built the layout with
`make signoff SIGNOFF_FLAGS=--record` from a fresh clone of commit 19e45a1
with an empty build folder, in one piece: layout to GDS, the whole sign-off
command (SIGNOFF PASS, 28 checks), every own check and every final-netlist
simulation, in 58 minutes. Run R011, the sign-off command with `--release` on
that layout, passed 29 checks (see [doc/release.rst](doc/release.rst)), and
`make handoff` built every hand-off view there. The kit's extra DRC
rules passed on the same layout (run R009, `make drc-extra`, 42 minutes). The
lock check reads N/A in a clone that has no locked limits beside it; the
limits file in `signoff/` is the locked copy.

Closed: timing in all four modes at the slow, typical and fast corners with
a 0.35 ns clock-path transition limit, the electrical limits, placement,
routing on Metal1 to Metal5, the power grid and static IR drop, DRC with fill
and seal ring (the kit's extra rules included), LVS, equivalence of the
netlists with the RTL (and of the synthesized netlist with the RTL before the
BIST collar moved), the testbench on RTL and both netlists, coverage and
mutants, the outline goal, the own checks (utilization, idle power, spares,
decap, TopMetal2 spacing, clock-path slew, scan shift, four-state reset) and
the final-netlist memory BIST and boundary register simulations with and
without SDF. Open, with reasons in the closing list below: the limits of the
hand-off timing models of a padded die, the IDCODE manufacturer field, and
the mutant survivors listed in the verification notes.

## Targets and results

Sign-off figures come from run R010 (commit 19e45a1, fresh clone, layout and
GDS built by that run), the own checks and simulations from the same run,
the extra DRC rules from run R009 on the same layout (identical DEF, and GDS
equal but for its time stamps).

| target | specification | measured | judged by |
|---|---|---|---|
| core clock | 118 MHz (8.474 ns) at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns setup uncertainty | setup slack +0.682 ns, every mode and corner met | sign-off slack, R010 |
| hold | met at slow and fast, 0.05 ns uncertainty | hold slack +0.058 ns | sign-off slack, R010 |
| modes | func, shift (25 MHz), mbist, bscan | 81 of 81 slack items | sign-off slack, R010 |
| port budgets | samples 22 ns in; line port 15 ns out against line_clk; SPI 45 ns each way | met | sign-off sdc and slack, R010 |
| clock-path transition | at most 0.35 ns on every clock pin, every mode and corner (specification, Clocking) | 0.317 ns at most (slow), 107 ps at register clock pins (typical, limit 150) | own clock-slew check and sign-off clocks, R010 |
| throughput | at most 6,000 cycles a block | 5,573 cycles (BLOCK_CYCLES) | testbench workload run, R010 |
| size | about 31,000 cells, ENGINE_MULTIPLIERS set | 29,953 cells with 2 multipliers | synthesis count, R010 |
| outline | die area at most 5,730,000 um2 (goal) | 5,726,449 um2 (2,393 um square) | sign-off goals, R010 |
| utilization | 52% | 51.8% at placement | own check_floorplan, CI run on commit 19e45a1 |
| static IR drop | under 2% at 1.25 times full load (1.6% at 1 x) | 0.38% at full load (4.5 mV) | sign-off ir, R010 |
| power | full-load window of the workload, typical corner | 53.74 mW | sign-off power, R010 |
| idle power | standard cells at most 15% of full load | 11.0% (3.849 of 34.930 mW, flow extraction, typical) | own idle-power check, R010 |
| spare cells | every instance within 150 um, about 1.5% of cell area | 131.7 um at most, 1.43% | own spare check, R010 |
| decap | at least half the free row space | 95.1% | own decap check, R010 |
| scan | four balanced chains on dedicated pads | 1,065, 1,066, 1,065, 1,065 flops, each flushed | own scan-shift simulation, R010 |
| memory BIST | every macro, done within 12,000 cycles, exact fail bits | 63 fault runs on the final netlist, done at 10,343 cycles, each fail bit exact; with SDF at slow and fast | final-bist, R010 |
| boundary scan | BSDL, IDCODE, SAMPLE, EXTEST over every pad | 277 records pass, 102 EXTEST patterns; with SDF at slow and fast | final-bscan, R010 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | no violation | own check on the GDS, R010 |
| layers | signals Metal1 to Metal5; power Metal5, TopMetal1, TopMetal2 | met | sign-off routing, R010 |
| GDS | seal ring and fill, DRC clean | DRC and density pass; the kit's extra rules pass | sign-off drc, R010; extra rules R009 |
| LVS | layout matches the netlist | 26 of 26 items | sign-off lvs, R010 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; with `--release` 29 | sign-off command, R010 and R011 |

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
equivalence checks and the early sign-off run, the own checks' self-tests and
the memory BIST check's self-test on the RTL (7 minutes on commit 19e45a1).
The self-tests of the final-netlist simulations need a layout and run in
`make signoff`. `.ci/run` installs what it needs and calls it.

| command | result |
|---|---|
| `make gds` | the layout from synthesis to GDS with seal ring and fill, in `build/cinnabar/` (about 12 minutes) |
| `make signoff` | `make gds`, the whole sign-off command, the own checks and the final-netlist simulations (about 70 minutes); `SIGNOFF_FLAGS=--record` or `--release` |
| `make drc-extra` | the sign-off command's DRC with the kit's extra rules on the final GDS (about 45 minutes) |
| `make equivalence-frozen` | the synthesized netlist against the RTL before the BIST collar moved |
| `make own-checks` | the project's own checks on the final views ([doc/signoff.rst](doc/signoff.rst)) |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty per corner, netlist, LVS netlist, SPEF per corner, SDC per mode, pad map and BSDL ([doc/integration.rst](doc/integration.rst)) |
| `python3 -m model.gen_cases` | regenerates the testbench's cases in `tests/cases/` |

A stage is redone when the content of its inputs changes. `build/` holds
every result and is not committed.

## Hand-off

| item | built by | where |
|---|---|---|
| GDS with seal ring and fill | `make gds` | `build/cinnabar/final/cinnabar.gds`, copied by `make handoff` |
| LVS netlist | the sign-off command's LVS, copied by `make handoff` | `build/cinnabar/handoff/cinnabar_lvs.v` (and `cinnabar.cdl`) |
| pad map | `make handoff` (and `make pad-map-doc` for the committed chapter) | `build/cinnabar/handoff/pad_map.csv`, [doc/pad_map.rst](doc/pad_map.rst) |
| BSDL | `make handoff` or `make bsdl` | `build/cinnabar/handoff/cinnabar.bsdl` |
| final-netlist BIST simulation | `make final-bist final-bist-sdf` (in `make signoff`) | `build/bist/` |
| final-netlist boundary register simulation | `make final-bscan final-bscan-sdf` (in `make signoff`) | `build/bscan/` |
| LEF, Liberty per corner, SPEF per corner, SDC per mode | `make handoff` | `build/cinnabar/handoff/` |

No view is committed; each is rebuilt from the committed sources.

## Records

[runs/](runs/) holds the table of runs and a record of each run that decided
something, with excerpts of the sign-off reports. No sign-off item is
pending. The Design review chapter lists the review findings with what
covers each.

Left open or noted:

- The hand-off Liberty and LEF of a padded die have the limits listed in the
  integration notes; the LVS netlist omits the bond pads, which have no CDL.
- The IDCODE manufacturer field is 0x000 until the customer's JEDEC code is
  known, in the RTL and the BSDL together.
- Nine mutant survivors of the default draw (four over all modules, five in
  control logic) remain; the verification notes list them. The bench passes
  both bars by its own runs (26 of 30, 15 of 20).
- The sign-off command's rtl check notes that 359 of 15,282 compare points
  of the second butterfly multiplier rest on 20,000 random cycles rather than
  a proof; the netlist equivalence check proves the whole netlist.
- The extra DRC rules ran on the closing layout in run R009, not in the
  release run, which leaves them out at this size.
- The BSDL has been parsed only by the project's own reader and simulation.
- The SRAM Liberty has no arc from `A_BIST_CLK` to `A_DOUT`, so static timing
  never times the BIST read path from that clock; the SDF simulation of BIST
  passes at the slow and the fast corner.
