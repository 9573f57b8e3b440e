# Cinnabar-RLP

Cinnabar-RLP is the range-line processor of a side-scan sonar towfish: a full
chip in IHP SG13G2 with 74 pads, eleven single-port SRAMs and about 27,000
cells, clocked at 118 MHz. It takes complex baseband samples for the port and
starboard channels, pulse-compresses each by overlap-save against that side's
chirp replica (512-point FFT, replica multiply, inverse FFT), forms magnitude
and time-varied gain, tracks the bottom, resamples each line from slant to
ground range and sends one 8-bit line per side per ping. The host configures
it over SPI; boundary scan, four scan chains and memory BIST serve production
test. The specification is in [doc/](doc/index.rst), starting with the
interface chapter.

<img src="doc/layout.png" width="420" alt="routed layout of cinnabar">

The picture is the routed layout of releases 1.1 to 1.3 (runs R013, R017 and
R019, whose DEFs are identical): the staging SRAMs on the west edge, the four
engine banks around the butterfly channel in the middle, the replica memory
on the south edge, the line memories and the gain memory on the north and
east edges, inside the 74-pad ring.

**Status: release 1.3, signed off.** Release 1.3 keeps the RTL, constraints
and flow of release 1.1 and completes the testbench against the sign-off
command's mutants. The `overrun` run gains the `block_time` case, which
compares `BLOCK_CYCLES` with the Interface chapter's rule above 2.5 MS/s
while each side's next block completes from 7 cycles after a block's last
line-memory write to 40 cycles before it, and the run now judges the ping
number of a ping that lost its starboard block 0. The Interface chapter
states when a block completes against its last word, the ratio of `clk` to
`spi_sclk` that SPI reads need, and that ping number. Run R019 built release
1.3 with `make signoff SIGNOFF_FLAGS=--record` from a fresh clone of commit
4948b5b with an empty build folder and the locked limits beside it: SIGNOFF
PASS, 29 checks passed, nothing pending. The bench catches 26 of 30 mutants
over all modules (bar 26) and 14 of 20 in control logic (bar 14). The layout
is release 1.1's: the DEF is identical to R013's, and the GDS differs only in
its time stamps. Every own check and final-netlist simulation passes, and
the kit's extra DRC rules pass on this layout (run R016). Run R020, the
sign-off command with `--release` on that layout, gives SIGNOFF PASS with 30
checks passed, the record within its bounds, and `make handoff` built every
hand-off view there ([doc/release.rst](doc/release.rst)). Commits after
4948b5b change only documents, run records and the file writer that the two
case generators share, whose output is the same byte for byte.

Releases 1.1 (layout of commit 06ea8d2, runs R013 and R014) and 1.2 (commit
4fdf972, runs R017 and R018) are not signed off, on the mutant bar. Release
1.0 (commit 19e45a1) is signed off: SIGNOFF PASS in runs R010 and R011
(`--release`). `git checkout 19e45a1 && make signoff` rebuilds release 1.0,
`git checkout 06ea8d2 && make signoff` release 1.1 and `git checkout 4fdf972
&& make signoff` release 1.2 ([doc/release.rst](doc/release.rst)).

Closed in release 1.3: timing in all four modes at the slow, typical and fast
corners with a 0.35 ns clock-path transition limit, the electrical limits,
placement, routing on Metal1 to Metal5, the power grid and static IR drop, DRC
with fill and seal ring, the kit's extra DRC rules, LVS, equivalence of the
netlists with the RTL, the testbench on RTL and both netlists, coverage, the
mutant bars, the goals (throughput, outline, power), the own checks
(utilization, idle power, spares, decap, TopMetal2 spacing, clock-path slew,
scan shift, four-state reset) and the final-netlist boundary register and
memory BIST simulations with and without SDF. Open: the bench's time (78 s
in R019 beside the rest of the run against the command's note of 40 s), the
limits of the hand-off timing models of a padded die and the IDCODE
manufacturer field.

## Targets and results

Figures come from run R019 (commit 4948b5b, fresh clone, layout built by
that run and identical to R013's) and from R020, the release run on that
layout, unless a row names another run; the figures of releases 1.0 to 1.2
are in [doc/release.rst](doc/release.rst).

| target | specification | measured | judged by |
|---|---|---|---|
| core clock | 118 MHz (8.474 ns) at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns setup uncertainty | setup slack +0.930 ns, every mode and corner met | sign-off slack, R019 |
| hold | met at slow and fast, 0.05 ns uncertainty | hold slack +0.062 ns | sign-off slack, R019 |
| modes | func, shift (25 MHz), mbist, bscan | 81 of 81 slack items | sign-off slack, R019 |
| port budgets | samples 22 ns in; line port 15 ns out against line_clk; SPI 45 ns each way | met | sign-off sdc and slack, R019 |
| clock-path transition | at most 0.35 ns on every clock pin, every mode and corner (specification, Clocking) | 0.288 ns at most (slow), 117 ps at register clock pins (typical, limit 150) | own clock-slew check, R019; sign-off clocks, R020 |
| throughput | at most 6,000 cycles a block | 5,573 cycles (BLOCK_CYCLES) | testbench workload run, R019 |
| size | about 31,000 cells, ENGINE_MULTIPLIERS set | 27,100 cells with 2 multipliers (release 1.0: 29,953; 1 multiplier gave 24,683 in R001) | synthesis count, R019 |
| outline | die area at most 5,730,000 um2 (goal) | 5,654,884 um2 (2,378 um square) | sign-off goals, R019 |
| utilization | 52% | 52.1% at placement | own check_floorplan, CI run on commit 4ab7680 |
| static IR drop | under 2% at 1.25 times full load (1.6% at 1 x) | 0.56% at full load (6.7 mV) | sign-off ir, R020 |
| power | at most 48.0 mW in the full-load window of the workload, typical corner (release 1.1 goal) | 43.21 mW | sign-off power and goals, R019 |
| idle power | standard cells at most 15% of full load, and at most 3.0 mW (release 1.1) | 2.431 mW, 9.8% of 24.740 mW (flow extraction, typical) | own idle-power check, R019 |
| spare cells | every instance within 150 um, about 1.5% of cell area | 133.1 um at most, 1.42% | own spare check, R019 |
| decap | at least half the free row space | 95.3% | own decap check, R019 |
| scan | four balanced chains on dedicated pads | 1,070, 1,071, 1,070, 1,070 flops, each flushed | own scan-shift simulation, R019 |
| memory BIST | every macro, done within 12,000 cycles, exact fail bits | 63 fault runs on the final netlist, done at 10,343 cycles, each fail bit exact; with SDF at slow and fast, the BIST read given the functional read's delay | final-bist and final-bist-sdf, R019 |
| boundary scan | BSDL, IDCODE, SAMPLE, EXTEST over every pad | 277 records pass, 102 EXTEST patterns; with SDF at slow and fast | final-bscan, R019 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | no violation | own check on the GDS, R019 |
| layers | signals Metal1 to Metal5; power Metal5, TopMetal1, TopMetal2 | met | sign-off routing, R019 |
| GDS | seal ring and fill, DRC clean | DRC and density pass | sign-off drc, R019 |
| LVS | layout matches the netlist | 26 of 26 items | sign-off lvs, R019 |
| extra DRC rules | the kit's extra rules clean | 863 rules and density pass, no marker outside the kit's pad cells | make drc-extra, R016 (same layout) |
| coverage | 90% of lines and branches | 99.4% of lines, 99.0% of branches by the design's bench | sign-off coverage, R019 |
| bench time | all runs under the sign-off command's note of 40 s | **78 s** for the ten runs beside the rest of the run (58 s on an idle machine at commit 5c1270f, before the block_time case added about 2 s) | sign-off bench, R019 |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic, by the design's bench | 26 of 30, 14 of 20 (release 1.2: 25 and 14; release 1.1: 23 and 14) | sign-off mutants, R019 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (R019); with `--release` SIGNOFF PASS, 30 checks passed, record within bounds (R020) | sign-off command, R019 and R020 |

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
the memory BIST check's self-test on the RTL (10 minutes on commit 4ab7680).
The self-tests of the final-netlist simulations need a layout and run in
`make signoff`. `.ci/run` installs what it needs and calls it.

| command | result |
|---|---|
| `make gds` | the layout from synthesis to GDS with seal ring and fill, in `build/cinnabar/` (about 12 minutes) |
| `make signoff` | `make gds`, the whole sign-off command, the own checks and the final-netlist simulations (about 70 minutes alone, 105 beside another run); `SIGNOFF_FLAGS=--record` or `--release` |
| `make drc-extra` | the sign-off command's DRC with the kit's extra rules on the final GDS (about 45 minutes) |
| `make equivalence-frozen` | the synthesized netlist against the RTL before the BIST collar moved (release 1.0; the register clock gates of release 1.1 change what registers do when `test_mode` is high, so it no longer applies) |
| `make own-checks` | the project's own checks on the final views ([doc/signoff.rst](doc/signoff.rst)) |
| `make own-power-breakdown`, `make own-power-period` | power by unit and cell group from the sign-off and own power tables, and standard-cell power over a whole block period |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty per corner, netlist, LVS netlist, SPEF per corner, SDC per mode, pad map and BSDL ([doc/integration.rst](doc/integration.rst)) |
| `python3 -m model.gen_cases` | regenerates the testbench's cases in `tests/cases/` |
| `python3 tests/cases/overrun/make_case.py` | regenerates the `overrun` run's case from the reference model |
| `python3 tests/cases/block_time/make_case.py` | regenerates the `block_time` case, played at the end of the `overrun` run, from the reference model |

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
something, with excerpts of the sign-off reports. No item is pending. The
Design review chapter lists the review findings, those of releases 1.1 and
1.2 included, with what covers each.

Left open or noted:

- The mutant survivors: 4 of 30 over all modules and 6 of 20 in control
  logic (R019), each of which changes no output under any input that the
  specification allows; the Verification chapter, section Mutants, gives
  each verdict and the four kinds of test made against them.
- The bench takes 78 s for its ten runs in R019, beside the rest of the
  sign-off run, over the sign-off command's note of 40 s. On an idle machine
  the ten runs of release 1.2 took 58 s (commit 5c1270f), and the
  `block_time` case adds about 2 s; whole-bench times on this host varied by
  more than that between repeats, so no idle total for release 1.3 is given.
  The simulator covers about 1.4 ms of simulated time a second, so meeting
  the note would need shorter runs. Gate-level and mutant runs finished within their time
  limits in R019.
- The `block_time` case is planned for an engine period of 5,548 cycles a
  waiting block and fails if ping 0's next blocks complete outside 1 to 34
  cycles after the writes. No point of its walk falls in the very cycle of a
  write.
- The `overrun` run holds fixed sample positions for its two MBIST holds and
  its `GATE` write, made for block times of 5,400 to 5,720 cycles; it fails
  outside them, and the case must then be made again.
- Above 2.5 MS/s `BLOCK_CYCLES` can read less than the largest block time,
  because each side has one timer (review item R4-1, now compared by the
  `block_time` case), and a ping that loses its starboard block 0 to a hold
  carries the ping number of the last ping that kept it (R4-2, now judged by
  the `overrun` run). Both are stated in the Interface chapter and stay open
  for a later RTL change.
- The BIST read path from `A_BIST_CLK` is timed by nothing: the SRAM
  Liberty has no arc from it to `A_DOUT`. The SDF simulation of BIST gives it
  the functional read's delay (at least 1.86 ns at the fast corner), against
  which the 512x64 read registers' clock lags the BIST clock by about 0.1 ns.
  Run R013 missed at the fast corner without that arc; a first trial that
  put the delay on the SRAM output nets counted it twice on functional reads
  and was dropped.
- `scan_out[0]` toggles in functional operation, because scan chain 0 now
  ends on a busy flop, and takes 0.76 mW at the board's 8 pF. The function
  leaves the scan outputs free outside test mode.
- The hand-off Liberty and LEF of a padded die have the limits listed in the
  integration notes; the LVS netlist omits the bond pads, which have no CDL.
- The IDCODE manufacturer field is 0x000 until the customer's JEDEC code is
  known, in the RTL and the BSDL together.
- The macro power figures take `A_MEN` and `A_REN` as independent, which
  understates reads where the two move together (the Own sign-off checks
  chapter, section Power by unit).
- The sign-off command's rtl check rests part of the second butterfly
  multiplier on random cycles rather than a proof; the netlist equivalence
  check proves the whole netlist.
- The release run leaves the kit's extra DRC rules out at this size; they
  passed on this layout in run R016.
- The BSDL has been parsed only by the project's own reader and simulation.
