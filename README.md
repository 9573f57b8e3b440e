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

The picture is the routed layout of releases 1.1 to 1.4 (runs R013, R017,
R019 and R021): the staging SRAMs on the west edge, the four engine banks
around the butterfly channel in the middle, the replica memory on the south
edge, the line memories and the gain memory on the north and east edges,
inside the 74-pad ring. Release 1.5 adds 768 cells north of the engine
banks, whose nets are drawn in
[doc/eco_functional.png](doc/eco_functional.png) (the release 1.5 DEF of
run R027); the metal change of
release 1.4 is in [doc/eco_scan_out.png](doc/eco_scan_out.png).

**Status: release 1.5 signed off (runs R027 and R028); releases 1.4 and 1.3
signed off again in R027.** Release 1.5 is a functional change of the
release 1.4 layout on new base layers. It closes review items R4-1 and
R4-2: `BLOCK_CYCLES` now times every block from its own completion at any
sample rate (three timers a side), both line headers of a ping carry the
ping's own number also when its starboard block 0 was dropped, and `ID` and
the IDCODE carry revision 2 (0x524C5002, 0x2C1AB001). The RTL and bench
changes are patches in `eco/` applied to copies; the netlist change is the
patched synthesis's cones grafted onto the release 1.4 layout (768 cells
added into decap space, no release cell moved, removed or resized, four
balanced chains of 1,087 and 1,088 flops, 1,932 nets routed or rewired),
proved equal to the patched synthesis and, by the sign-off command, to the
patched RTL ([doc/floorplan.rst](doc/floorplan.rst), section Functional
change of release 1.5; [doc/release.rst](doc/release.rst)).

Run R027 (`make signoff SIGNOFF_FLAGS=--record`, fresh clone of commit
52aaaf1, empty build folder, locked limits beside it) rebuilt all three
layouts, release 1.3's and 1.4's DEFs identical to R021's, and gave
SIGNOFF PASS for release 1.3 (29 checks), release 1.4 (30) and release 1.5
(30). Release 1.5's own checks, final-netlist BIST and boundary-register
simulations with and without SDF, `scan_out` run, mask comparison, graft
proof and ECO report pass. The kit's extra DRC rules then found seven
fill-space markers in the change's fill (run R026); commit a881806 mends the
fill, which changes the GDS alone (DEF and netlist identical). R028 ran the
release run on the mended GDS in the main checkout at commit 3e0a231, whose
layout files are a881806's and whose release 1.5 DEF is R027's:
SIGNOFF PASS with 31 checks, record 20 of 20. The kit's extra DRC rules pass on that GDS (863 rules and
density), and `make handoff-eco2` built release 1.5's hand-off views there
(R028).

Release 1.5 (commit 3e0a231, runs R027 and R028), release 1.4 (commit
fd29b24, runs R021 to R023), release 1.3 (commit 4948b5b, runs R019 and
R020) and release 1.0 (commit 19e45a1, runs R010 and R011) are signed off; releases 1.1 (commit 06ea8d2) and 1.2 (commit 4fdf972)
are not, on the mutant bar. `git checkout 3e0a231 && make signoff` rebuilds
release 1.5 with releases 1.3 and 1.4 on the way, `git checkout fd29b24 && make signoff` rebuilds
release 1.4 and `git checkout 4948b5b && make signoff` release 1.3, and so
on for the others ([doc/release.rst](doc/release.rst)). `make signoff` at
this commit builds release 1.3, release 1.4 and release 1.5 and runs their
three configurations one after the other.

## Targets and results

Figures are those of release 1.4 from run R021 (commit fd29b24, fresh
clone, `make signoff` building release 1.3 and then the metal change, both
signed off in that run) and from R022, the release run on the release 1.4
layout, unless a row names another run. Release 1.3's figures are those of
R019 and R020 (the same in R021), and the figures of releases 1.0 to 1.3 are
in [doc/release.rst](doc/release.rst). The last rows give release 1.5 from
run R027 (fresh clone of commit 52aaaf1, `make signoff SIGNOFF_FLAGS=--record`)
and R028 (the release run on the mended GDS of commit 3e0a231, whose DEF and
netlist are R027's).

| target | specification | measured | judged by |
|---|---|---|---|
| core clock | 118 MHz (8.474 ns) at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns setup uncertainty | setup slack +0.930 ns, every mode and corner met | sign-off slack, R021 |
| hold | met at slow and fast, 0.05 ns uncertainty | hold slack +0.062 ns | sign-off slack, R021 |
| modes | func, shift (25 MHz), mbist, bscan | 81 of 81 slack items | sign-off slack, R021 |
| port budgets | samples 22 ns in; line port 15 ns out against line_clk; SPI 45 ns each way; `scan_out` in shift 10 ns out | met; `scan_out` in shift: setup slack 19.45 ns at slow, hold slack 2.86 ns at fast | sign-off sdc and slack, R021; flow timing of the change (`finish_scan_out.rpt`) |
| clock-path transition | at most 0.35 ns on every clock pin, every mode and corner (specification, Clocking) | 0.288 ns at most (slow), 117 ps at register clock pins (typical, limit 150) | own clock-slew check, R021; sign-off clocks, R022 |
| throughput | at most 6,000 cycles a block | 5,573 cycles (BLOCK_CYCLES) | testbench workload run, R021 |
| size | about 31,000 cells, ENGINE_MULTIPLIERS set | 27,100 cells with 2 multipliers (release 1.0: 29,953; 1 multiplier gave 24,683 in R001) | synthesis count, R021 |
| outline | die area at most 5,730,000 um2 (goal) | 5,654,884 um2 (2,378 um square) | sign-off goals, R021 |
| utilization | 52% | 52.1% at placement | own check_floorplan, CI run on commit e589aa1 |
| static IR drop | under 2% at 1.25 times full load (1.6% at 1 x) | 0.56% at full load (6.7 mV) | sign-off ir, R022 |
| power | at most 48.0 mW in the full-load window of the workload, typical corner (release 1.1 goal), and at most 42.7 mW (release 1.4 goal) | 42.45 mW (release 1.3: 43.21 mW), the pads 6.75 mW against 7.50 | sign-off power and goals, R021 |
| idle power | standard cells at most 15% of full load, and at most 3.0 mW (release 1.1) | 2.431 mW, 9.8% of 24.740 mW (flow extraction, typical) | own idle-power check, R021 |
| spare cells | every instance within 150 um, about 1.5% of cell area | 133.1 um at most, 1.40% with the four multiplexers given to the change counted as logic | own spare check, R021 |
| decap | at least half the free row space | 95.3% | own decap check, R021 |
| scan | four balanced chains on dedicated pads | 1,070, 1,071, 1,070, 1,070 flops, each flushed through the gated `scan_out` | own scan-shift simulation, R021 |
| `scan_out` in normal operation | 0 (Interface chapter, port table) | 0 at every `clk` edge after reset in the workload run on the release 1.4 netlist; release 1.3's netlist fails on all four bits | `make eco-scan-out-test` and `eco-scan-out-test-release`, R021 |
| metal-only change | base layers, placement, pins, outline and clock tree of release 1.3; no cell added, removed, resized or moved; at most 14 nets routed again (release 1.4 goals) | 0, 0, 0, 0 cells, 14 nets; Via4 to TopMetal2 unchanged; masks that differ: Via1, Metal2, Via2, Metal3, Via3, Metal4 | sign-off frozen and goals, R021; `make eco-mask-diff`, R021 |
| memory BIST | every macro, done within 12,000 cycles, exact fail bits | 63 fault runs on the final netlist, done at 10,343 cycles, each fail bit exact; with SDF at slow and fast, the BIST read given the functional read's delay | final-bist and final-bist-sdf, R021 |
| boundary scan | BSDL, IDCODE, SAMPLE, EXTEST over every pad | 277 records pass, 102 EXTEST patterns; with SDF at slow and fast | final-bscan, R021 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | no violation | own check on the GDS, R021 |
| layers | signals Metal1 to Metal5; power Metal5, TopMetal1, TopMetal2 | met | sign-off routing, R021 |
| GDS | seal ring and fill, DRC clean | DRC and density pass | sign-off drc, R021 |
| LVS | layout matches the netlist | 26 of 26 items | sign-off lvs, R021 |
| extra DRC rules | the kit's extra rules clean | 863 rules and density pass, no marker outside the kit's pad cells (896 inside them, as on release 1.3 in R016) | make drc-extra-eco, R023 (GDS equal to R021's) |
| coverage | 90% of lines and branches | 99.4% of lines, 99.0% of branches by the design's bench | sign-off coverage, R021 |
| bench time | all runs under the sign-off command's note of 40 s | **75 s** for the ten runs beside the rest of the run (78 s in R019; 58 s on an idle machine at commit 5c1270f, before the block_time case added about 2 s) | sign-off bench, R021 |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic, by the design's bench | 26 of 30, 14 of 20 (release 1.2: 25 and 14; release 1.1: 23 and 14) | sign-off mutants, R021 |
| sign-off | SIGNOFF PASS | release 1.4: SIGNOFF PASS, 30 checks passed (R021); with `--release` SIGNOFF PASS, 31 checks passed, record within bounds (R022). Release 1.3 in the same run: SIGNOFF PASS, 29 checks | sign-off command, R021 and R022 |
| release 1.5: `BLOCK_CYCLES` | every block from its own completion to its last line-memory write, at any rate (Interface chapter) | every count of `block_time` and `block_queue` exact, three blocks of a side in flight reached on both sides | patched bench, R027 |
| release 1.5: header ping number | the ping's own, also without starboard block 0 | 0, 1 and 2 in both headers of the overrun case's pings | patched bench, R027 |
| release 1.5: `ID`, IDCODE | 0x524C5002, 0x2C1AB001 | read over SPI and JTAG on RTL and netlist; BSDL version 0010 | patched bench and BIST bench, R027 |
| release 1.5: frozen layout | release 1.4's placement, pins, outline, clock tree (new clock cells excepted), top metals; no release cell moved, removed, resized | 768 cells added, 0 moved, removed or resized, 1,299 nets with new wires | sign-off frozen and goals, R027 |
| release 1.5: timing | as release 1.4 | setup +0.660 ns (the new timers' own count), hold +0.062 ns, shift +2.935 ns (reset recovery into a new timer flop) | sign-off slack, R027 |
| release 1.5: power | at most 42.7 mW | 42.59 mW | sign-off power and goals, R027 |
| release 1.5: clock-path transition | at most 0.35 ns on every clock pin | 0.296 ns at most (slow), on a release 1.4 buffer; the new gated clocks under it | own clock-slew check, R027 |
| release 1.5: spares, decap, idle power, scan | as release 1.4 | spares 133.1 um and 1.38%; decap 95.2%; idle 2.534 mW, 10.2%; chains of 1,087 and 1,088 flops flushed | own checks, R027 |
| release 1.5: bench, mutants, coverage | as release 1.4 | 97 s; 26 of 30 and 14 of 20; 99.5% of lines, 98.9% of branches | sign-off bench, mutants and coverage, R027 |
| release 1.5: DRC, extra rules, LVS | clean | DRC and density pass (Metal2 25.61% in its weakest 800 um window by a KLayout probe, R026); the kit's extra rules pass on the mended fill; LVS 26 of 26 | sign-off drc and lvs, R027 and R028; make drc-extra-eco2, R028 |
| release 1.5: sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (R027); release run SIGNOFF PASS, 31 checks, record within bounds (R028) | sign-off command, R027 and R028 |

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
equivalence checks and the early sign-off run, the own checks' self-tests,
the memory BIST check's self-test on the RTL and the mask comparison's
self-test (11 minutes on commit e589aa1, `.ci/run` in a fresh clone with no
HOME). The self-tests of the final-netlist simulations need a layout and
run in `make signoff`. `.ci/run` installs what it needs and calls it.

| command | result |
|---|---|
| `make gds` | the layout from synthesis to GDS with seal ring and fill, in `build/cinnabar/` (about 12 minutes) |
| `make signoff` | `make gds`, `make eco-gds` and `make eco2-gds`, then for release 1.3, release 1.4 and release 1.5 in turn the whole sign-off command (`signoff/cinnabar.toml`, `signoff/cinnabar_eco1.toml`, `signoff/cinnabar_eco2.toml`), the own checks and the final-netlist simulations, the `scan_out` runs and mask comparisons, the graft proof, the ECO report and the kit's extra DRC rules on release 1.5; `SIGNOFF_FLAGS=--record` or `--release` |
| `make eco2-gds` | the release 1.5 layout: the patched RTL synthesized (`make r15-synth`), the graft plan (`make eco2-plan`), the change on the release 1.4 layout and its GDS in `build/cinnabar_eco2/` |
| `make eco2-plan-proof`, `make eco2-report`, `make eco2-picture` | the graft plan proved on the release synthesis; the ECO report; the picture of the change's nets |
| `make eco2-own-checks`, `make eco2-final-simulations`, `make drc-extra-eco2`, `make handoff-eco2` | the own checks, final-netlist simulations, `scan_out` run and mask comparison of release 1.5; the kit's extra DRC rules; its hand-off views |
| `make r15-bench`, `make r15-bench-check`, `make r15-bench-rtl14`, `make r15-bench-frozen-tb` | release 1.5's bench on the patched RTL, with coverage and mutants, on the release 1.4 RTL (must fail with every new check's line) and the frozen bench on the patched RTL (must fail on the changed rules) |
| `make eco-gds` | the release 1.4 layout: the metal change on the release 1.3 layout, its DEF, netlist, SPEF and GDS in `build/cinnabar_eco/` (about a minute after `make gds`) |
| `make eco-own-checks`, `make eco-final-simulations` | the own checks, the final-netlist simulations, the `scan_out` runs on both releases and the mask comparison on release 1.4 (in `make signoff`) |
| `make drc-extra-eco`, `make eco-picture` | the kit's extra DRC rules on the release 1.4 GDS; the picture of the change's nets |
| `make drc-extra` | the sign-off command's DRC with the kit's extra rules on the final GDS (about 45 minutes) |
| `make equivalence-frozen` | the synthesized netlist against the RTL before the BIST collar moved (release 1.0; the register clock gates of release 1.1 change what registers do when `test_mode` is high, so it no longer applies) |
| `make own-checks` | the project's own checks on the final views ([doc/signoff.rst](doc/signoff.rst)) |
| `make own-power-breakdown`, `make own-power-period` | power by unit and cell group from the sign-off and own power tables, and standard-cell power over a whole block period |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty per corner, netlist, LVS netlist, SPEF per corner, SDC per mode, pad map and BSDL ([doc/integration.rst](doc/integration.rst)) |
| `make handoff-eco` | the same views of release 1.4 in `build/cinnabar_eco/handoff/` |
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

Release 1.4 is handed off from `build/cinnabar_eco/` in the same way:
`make handoff-eco` after `make signoff` copies its GDS, netlist, SPEF and the
LVS netlist of the `cinnabar_eco1` sign-off run, writes its LEF, CDL,
Liberty and SDC in `build/cinnabar_eco/handoff/`, and writes the pad map and
BSDL there, which must equal release 1.3's committed pad map.
Release 1.5 is handed off from `build/cinnabar_eco2/` by `make handoff-eco2`
in the same way, with its own BSDL (IDCODE 0x2C1AB001).

No view is committed; each is rebuilt from the committed sources.

## Records

[runs/](runs/) holds the table of runs and a record of each run that decided
something, with excerpts of the sign-off reports. No item is pending in
any configuration. The Design review chapter lists the review findings,
those of releases 1.1, 1.2, 1.4 and 1.5 included (R5-1 for the scan
outputs, R6-1 to R6-6 for release 1.5's plan and runs), with what covers
each.

Left open or noted:

- Release 1.5 leaves the release 1.4 logic whose outputs it bypasses in
  place: 25 nets keep a driver and lose every load. Two of the four new
  chain runs hang 223 and 551 um from their chain's link, behind lockup
  latches. A ping that loses both of its block 0s still carries an earlier
  ping's number (Interface chapter). The graft plan's list of changed
  registers is written from the RTL patch and shown complete by the graft
  proof.
- Release 1.5's sign-off with `--record` (R027) judged the GDS of commit
  52aaaf1, whose halo fill broke the kit's extra fill-space rules at seven
  places (R026); the release run (R028) judged the mended GDS of
  commit 3e0a231, with the same DEF and netlist, in the main checkout
  rather than in R027's clone. The Metal2 density margin
  in the weakest 800 um window is 0.61%.
- Release 1.5's bench takes 97 s for its ten runs beside the rest of the
  sign-off run (R027), over the sign-off command's note of 40 s.

- The mutant survivors: 4 of 30 over all modules and 6 of 20 in control
  logic (R019, the same in R021), each of which changes no output under any input that the
  specification allows; the Verification chapter, section Mutants, gives
  each verdict and the four kinds of test made against them.
- The bench takes 75 s for its ten runs in R021 (78 s in R019), beside the
  rest of the sign-off run, over the sign-off command's note of 40 s. On an idle machine
  the ten runs of release 1.2 took 58 s (commit 5c1270f), and the
  `block_time` case adds about 2 s; whole-bench times on this host varied by
  more than that between repeats, so no idle total for release 1.3 is given.
  The simulator covers about 1.4 ms of simulated time a second, so meeting
  the note would need shorter runs. Gate-level and mutant runs finished
  within their time limits in R021.
- The `block_time` case is planned for an engine period of 5,548 cycles a
  waiting block and fails if ping 0's next blocks complete outside 1 to 34
  cycles after the writes. No point of its walk falls in the very cycle of a
  write.
- The `overrun` run holds fixed sample positions for its two MBIST holds and
  its `GATE` write, made for block times of 5,400 to 5,720 cycles; it fails
  outside them, and the case must then be made again.
- In releases 1.0 to 1.4, above 2.5 MS/s `BLOCK_CYCLES` can read less than
  the largest block time, because each side has one timer (review item
  R4-1), and a ping that loses its starboard block 0 to a hold carries the
  ping number of the last ping that kept it (R4-2). Both are stated in the
  Interface chapter for those releases and closed in release 1.5.
- The BIST read path from `A_BIST_CLK` is timed by nothing: the SRAM
  Liberty has no arc from it to `A_DOUT`. The SDF simulation of BIST gives it
  the functional read's delay (at least 1.86 ns at the fast corner), against
  which the 512x64 read registers' clock lags the BIST clock by about 0.1 ns.
  Run R013 missed at the fast corner without that arc; a first trial that
  put the delay on the SRAM output nets counted it twice on functional reads
  and was dropped.
- `scan_out` is 0 outside test mode from release 1.4 on, as the Interface
  chapter gives it. In releases 1.0 to 1.3 each pad follows its chain's last
  flop in normal operation (review item R5-1), and `scan_out[0]` toggles at
  full load and takes 0.76 mW at the board's 8 pF. The equivalence checks
  still take `scan_out` as an inserted port and do not compare it: the RTL
  drives it low in every mode while the layout passes the chain end in test
  mode, so the two agree only with `test_mode` held at 0, and holding it
  would leave the RTL's test-mode logic (reset bypass, clock-gate test
  enables, clock multiplexers) unproved. A trial with `scan_out` compared
  and nothing more held fails on all four bits. The workload run with the
  `scan_out` check on the final netlist stands alone for it; it checks from
  the first release of `rst_n`, never leaves functional mode and samples only
  at `clk` edges.
- The metal change of release 1.4 also alters Via3 and Metal4, at two places
  where the router joined an existing Metal4 wire through a new Via3 and one
  where it removed a dead branch of a chain-end net to the old boundary
  input; Metal1, Via4, Metal5 and the top metals are unchanged. Three of the
  four spare multiplexers are 171 to 215 um from the boundary cells, since
  only one group stands within 150 um of them, and the nearest `test_mode`
  pins lie 29 to 267 um from the spares, so the change adds about 1.8 mm of
  Metal2 and Metal3.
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
