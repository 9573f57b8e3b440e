# Cinnabar-RLP

Cinnabar-RLP is the range-line processor of a side-scan sonar towfish, a full
chip in IHP SG13G2 with 74 pads, eleven single-port SRAMs and about 27,000
cells. It pulse-compresses the port and starboard baseband samples by
overlap-save against each side's chirp replica, forms magnitude and
time-varied gain, tracks the bottom, resamples each line from slant to
ground range and sends one 8-bit line per side per ping. The host
configures it over SPI, and boundary scan, four scan chains and memory BIST
serve production test. The part has one function in two speed grades,
118 MHz (releases 1.0 to 1.6) and 130 MHz (releases 2.0 to 2.2). The specification is in [doc/](doc/index.rst), starting with
the Interface chapter.

<img src="doc/layout.png" width="420" alt="final layout of the 118 MHz grade, release 1.6">

The final layout of release 1.6 (`make g118-layout-picture`, from the DEF
that run R048 built, SHA-256 e23f0ff4; the picture is the same as from run
R044's DEF, 5f4df016, since the two differ by six via arrays in the pads).

## Status

Both grades build from one RTL (`rtl/`) with one layout flow
(`flow/g130/`, named after the grade it was first written for), each on
release 1.5's die, pads and bond pads (2,378 um), with its own constraints,
build folder and sign-off configuration. Releases 1.6 and 2.2 are the
releases for new parts:

- **Release 1.6 (118 MHz grade): SIGNOFF PASS** from a fresh clone of commit
  8f4eb08 in run R048 (`make signoff-g118 SIGNOFF_FLAGS=--release`: the
  release run with 30 checks and record 20 of 20, every own check and
  final-netlist simulation passing at 8.474 ns, the pad-ring check among
  them, and the kit's extra DRC rules on the whole die). The layout (DEF
  SHA-256 e23f0ff4) is that of runs R044 and R045 without the TopVia2
  arrays over the VDD pads' own cuts (design review R11-1), with the same
  cells, signal routing and recorded figures; the GDS of runs R044 and R045
  breaks the kit's TopVia2 rules there and is withdrawn. It is a new layout of
  the mended RTL at `clk` 8.474 ns and `line_clk` 33.896 ns, with release
  1.5's constraints (`constraints/*.sdc`), locked limits
  (`signoff/cinnabar.limits.toml`), `ID` (0x524C5002) and IDCODE
  (0x2C1AB001); design file `design.json`, configuration
  `signoff/cinnabar.toml`, targets in `flow/g118/g118.mk`.
- **Release 2.2 (130 MHz grade): SIGNOFF PASS** from a fresh clone of commit
  8f4eb08 in run R047 (`make signoff SIGNOFF_FLAGS=--release`: the release
  run with 30 checks and record 20 of 20, every own check and final-netlist
  simulation passing at 7.692 ns, the pad-ring check with the kit's main and
  extra rules among them, and the kit's extra DRC rules on the whole die).
  The layout (DEF SHA-256 c27e1c9d) is that of runs R041 and R042 without
  the TopVia2 arrays that the power grid drew over the VDD pads' own cuts
  (design review R11-1): cells and signal routing are byte for byte the
  same, and so is every recorded figure. The GDS of runs R041 and R042
  breaks the kit's TopVia2 rules there and is withdrawn. It has its own constraints
  (`constraints/g130/`), design file (`designs/cinnabar_g130.json`) and
  configuration (`signoff/cinnabar_g130.toml` with the locked limits
  `signoff/cinnabar_g130.limits.toml`). At the block budget of 6,000 cycles
  it takes 2.75 MS/s a side (Specification chapter, section Clocking,
  subsection The 130 MHz grade).

Both mend four faults at the pins that releases 1.0 to 1.5, 2.0 and 2.1
have: a memory-window access during BIST was served, a ping ended by
clearing `CTRL.RUN` could flag the next ping's port line as overrun and
carry its clips into the next ping's headers, and a BIST hold granted while
a complete ping waited for its search or lines let them run from the data
that BIST wrote (Interface chapter, sections Sample port and Collisions;
design review R9-1 to R9-7 and R10-1). Each fault has a run of the
pin-rules bench that fails on release 1.5's RTL at either grade's period.

Releases 1.0 to 1.5, 2.0 and 2.1 are kept to be rebuilt at their commits
and keep the four faults among their known limits, as the
[Releases](doc/release.rst) chapter gives with the figures, runs and known
limits of each. Release 1.3's flow (`flow/*.tcl`), the ECO scripts and
patches of releases 1.4 and 1.5 (`eco/`) and `make signoff-r15` stay in the
tree, outside the build and CI, and run at commit 158dff2. There, releases
1.3 to 1.5 were last judged whole: release 1.3 in run R038 (commit 43fc3f2,
which has release 2.1's files), releases 1.4 and 1.5 in runs R027 and R028
at release 1.5's commit; run R038 stopped before them. Releases 1.1 and 1.2
are not signed off, on the mutant bar.

## Targets and results

The release 1.6 column gives run R048 (fresh clone of commit 8f4eb08,
`make signoff-g118 SIGNOFF_FLAGS=--release`; its figures equal runs R044
and R045's but the IR drop); the release 2.2 column run R047 (commit 8f4eb08, at 7.692 ns;
its figures equal runs R041 and R042's but the IR drop), and the release 1.5 column runs R027 and R028 (118 MHz).

| target | release 1.6 measured (118 MHz) | release 2.2 (130 MHz) | release 1.5 (118 MHz) |
|---|---|---|---|
| SIGNOFF PASS, every mode and corner | release run SIGNOFF PASS, 30 checks, record 20 of 20 | release run SIGNOFF PASS, 30 checks, record 20 of 20 | SIGNOFF PASS, 30; release run 31 |
| setup at the grade's period (8.474 or 7.692 ns), slow corner, 5% OCV | +1.110 ns (shift +6.068 ns) | +0.434 ns (shift +5.178 ns) | +0.660 ns |
| hold at fast | +0.060 ns | +0.052 ns | +0.062 ns |
| port budgets as release 1.5 | met (sdc 41 of 41, clocks 53 of 53) | met (sdc 41 of 41, clocks 53 of 53) | met |
| block at most 6,000 cycles | 5,573 cycles in the 2.5 MS/s workload | 5,572 cycles in the 2.5 MS/s workload | 5,573 |
| power at most 48.0 mW, full load, typical | 42.08 mW | 42.68 mW | 42.59 mW |
| idle power at most 15% of full load and 3.0 mW | 2.477 mW, 10.1% of 24.470 mW | 2.323 mW, 9.4% of 24.730 mW | 2.534 mW, 10.2% |
| static IR drop under 1.6% | 0.429% on VDD, 0.290% on VSS | 0.406% on VDD, 0.331% on VSS | 0.561%, 0.336% |
| spares within 150 um, about 1.5% of cell area | 127.8 um, 1.48% | 130.1 um, 1.49% | met |
| decap in at least half the free row space | 95.3% | 95.2% | met |
| clock-path transition 0.35 ns, every corner | worst 0.329 ns (slow) | worst 0.278 ns | met |
| four chains balanced within one flop | 1,088 to 1,089 flops | 1,088 to 1,089 flops | 1,087 to 1,088 |
| `scan_out` 0 in a functional run | pass | pass | pass |
| signals on Metal1 to Metal5 | met, nothing above Metal5 | met, nothing above Metal5 | met |
| seal ring and fill | present | present | present |
| DRC, LVS, the kit's extra rules clean, the pad ring too | pass, LVS 26 of 26, extra rules pass (863 rules and density), pad ring with the kit's main and extra rules pass | the same | DRC, LVS and extra rules pass; pad ring not checked |
| die 5,654,884 um2 (2,378 um square), release 1.5's pad map | 5,654,884 um2; pad map equal to release 1.5's | 5,654,884 um2; pad map equal to release 1.5's | 5,654,884 um2 |
| core utilization 52%, as placed | 52.3% | 52.4% | 52.1% at release 1.3's placement |
| mutants 26 of 30 and 14 of 20 | 26 of 30, 14 of 20 | 26 of 30, 14 of 20 | 26 of 30, 14 of 20 |
| coverage 90% of lines and branches | 99.3%, 98.7% | 99.3%, 98.7% | 99.5%, 98.9% |
| own checks and final-netlist simulations | every one passes at 8.474 ns | every one passes at 7.692 ns (four-state at its harness's clock) | every one passes |
| the Interface chapter's rules at the pins | pin-rules bench at 8.474 ns, 11 runs pass; release 1.5's RTL fails its four faults | the same at 7.692 ns | four faults (R9-1 to R9-4, R10-1) |

## Open items and known limits

- Releases 1.0 to 1.5, 2.0 and 2.1: a memory-window access during BIST with
  `CTRL.RUN` = 0 is served, a ping ended by clearing `CTRL.RUN` can set
  `LINE_OVERRUN` and header bits 6 and 3 of the next ping's lines, and a
  search or line still waiting at the BIST grant runs after the hold from
  the data that BIST wrote (Interface chapter, sections Sample port and
  Collisions).
- Releases 1.0 to 1.5, 2.0 and 2.1 were laid out with the same
  TopMetal1-TopMetal2 connection of the power grid, so their GDS very
  likely break the kit's TopVia2 rules (TV2.a, TV2.b) on the VDD pads'
  rails as releases 1.6 and 2.2 did before commit a5b38c3 (design review
  R11-1); they are rebuilt only at their commits and were not cut and
  checked.
- The sign-off command's DRC reads no cut inside a pad cell. The pad ring is
  judged there by the own check `own-pad-ring-drc` (the kit's main and extra
  rules on a cut of the ring), which compares markers with those of the
  kit's ring cells alone by their boxes and leaves out those within 1 um of
  the cut's edge (Own sign-off checks chapter, section Pad ring DRC). The
  kit's runner once stopped with signal 11 inside its extra rules (run
  R046); the check then fails and is run again.
- Releases 2.0 to 2.2: the locked `overrun` case was planned for the 118 MHz ratio
  of `clk` to the sample clock and runs at 8.474 ns; at 7.692 ns it fails
  (`make g130-overrun-at-grade-period`), so overrun, BIST holds against a
  busy engine and the `BLOCK_CYCLES` walk above 2.5 MS/s are not simulated at
  the grade's ratio, and no run supplies samples at 2.75 MS/s. The power at
  2.75 MS/s is an estimate (Releases chapter, section Release 2.0).
- Releases 1.6 and 2.2: a BIST request that arrives while a complete ping's
  starboard search runs lets the search end and update the tracker, and the
  ping's lines, not yet started, are dropped when BIST starts (design review
  R9-7). The reference model has no rule for a ping ended by `CTRL.RUN` or
  for BIST, so the pin-rules bench checks those rules itself.
- Release 2.2's four-state reset check runs the locked harness, whose clock
  is its own (8.474 ns, without delays); every other own check and
  final-netlist simulation of that release runs at 7.692 ns.
- Releases 1.6 and 2.2: the sign-off command's RTL check rests 364 (1.6,
  run R048) and 361 (2.2, run R047) of its 15,564 compare points, in the
  second butterfly multiplier, on 20,000 random cycles rather than a proof.
- A ping that loses both of its block 0s carries an earlier ping's number in
  its line headers (Interface chapter, section Line port).
- The BIST read path from `A_BIST_CLK` is timed by nothing, since the SRAM
  Liberty has no arc from it to `A_DOUT`. The final-netlist BIST simulation
  with SDF, at slow and fast, gives it the functional read's delay and is its
  only check.
- The IDCODE manufacturer field is 0x000 until the customer's JEDEC code is
  known, in the RTL and the BSDL together. The BSDL has been parsed only by
  the project's own reader and simulation. Releases 1.5, 1.6 and 2.0 to 2.2
  have the same `ID` and IDCODE and are told apart by marking.
- The hand-off Liberty and LEF of a padded die have the limits listed in the
  Integration chapter. The LVS netlist omits the bond pads, which have no
  CDL.
- The macro power figures take `A_MEN` and `A_REN` as independent, which
  understates reads where the two move together (Own sign-off checks
  chapter, section Power by unit).

## Building and testing

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow
platform under `$FLOW_HOME`, KLayout, Verilator, Python 3 with NumPy and
pytest, and the sign-off command `signoff`, which is the project's sign-off
(only `SIGNOFF PASS` is signed off). Synthesis, place and route, simulation
and equivalence run on the tools named in [tools/](tools/README.rst), which
holds everything specific to them.

The test command is `make ci`. It runs the reference model's tests, the
sign-off command's lock, design, bench, coverage and mutant checks of the
130 MHz grade and its lock, design and bench checks of the 118 MHz grade
(the same RTL, at 8.474 ns), both grades' flows from synthesis through
stitched global placement with their constraint and equivalence checks,
early sign-off runs, placed pad maps against release 1.5's (with the
comparison's self-test) and floorplans stopping on three dies or densities
that cannot hold them, the own checks' self-tests, the memory BIST check's
self-test on the RTL, and the pin-rules bench on the RTL and on release
1.5's RTL at both grades' periods, where each of the four faults must fail,
and the pad-ring DRC check's self-test on two small rings of the kit's cells
(21 min 41 s in run R047, beside two sign-off runs, `.ci/run` in a fresh
clone with no HOME). The self-tests of the
final-netlist simulations need a layout and run in the sign-off targets.
`.ci/run` installs what it needs and calls it.

`make signoff-g118` builds and judges release 1.6: its GDS, `signoff run
signoff/cinnabar.toml`, the own checks (the pad map comparison with release
1.5 and the pad-ring DRC check among them) and final-netlist simulations at
8.474 ns, and the kit's extra DRC rules (1 h 33 min from a fresh clone in run
R048). `make signoff` does the same for release 2.2 at 7.692 ns with
`signoff/cinnabar_g130.toml` (1 h 32 min in run R047). Both take `SIGNOFF_FLAGS=--record` or
`--release`; one runs at a time.

| release | commit | runs | signed off | rebuilt by |
|---|---|---|---|---|
| 1.6 (118 MHz) | 8f4eb08 | R043 to R046, R048 | yes | `make signoff-g118` |
| 2.2 (130 MHz) | 8f4eb08 | R039 to R043, R046, R047 | yes | `make signoff` |
| 2.1 (130 MHz) | 3e50cb0 | R034 to R038 | yes, with four faults at the pins | `git checkout 14958ac && make signoff` |
| 2.0 (130 MHz) | 060e61a | R029 to R033 | yes, on a die 7 um wider than release 1.5's; four faults | `git checkout 060e61a && make signoff` |
| 1.5 | 3e0a231 | R027, R028 | yes; four faults | `git checkout 158dff2 && make signoff-r15` (builds 1.3 and 1.4 on the way) |
| 1.4 | fd29b24 | R021 to R023 | yes; four faults | `git checkout 158dff2 && make signoff-r15` |
| 1.3 | 4948b5b | R019, R020, R038 | yes; four faults | `git checkout 158dff2 && make signoff-r15` |
| 1.2 | 4fdf972 | R017, R018 | no, mutant bar | `git checkout 4fdf972 && make signoff` |
| 1.1 | 06ea8d2 | R013 to R015 | no, mutant bar | `git checkout 06ea8d2 && make signoff` |
| 1.0 | 19e45a1 | R010, R011 | yes; four faults | `git checkout 19e45a1 && make signoff` |

At the commit of a release before 2.0 the lock check (`signoff lock`, and the
`lock` check of `signoff run`) now fails on the files locked after that
commit, the grade's limits `signoff/cinnabar_g130.limits.toml` among them, so
a rebuild there gives no SIGNOFF PASS; releases 1.3 to 1.5 are rebuilt and
judged at commit 158dff2.

| command | result |
|---|---|
| `make g118-gds`, `make g130-gds` | a grade's layout to GDS with seal ring and fill, in `build/cinnabar_g118/` or `build/cinnabar_g130/` |
| `make g118-ci-flow`, `make g130-ci-flow` | constraint check, equivalence proof, early sign-off and pad map on a grade's stitched placement |
| `make g118-own-checks`, `make g118-final-simulations`, `make drc-extra-g118` | the steps of `make signoff-g118` after the sign-off command (`g130-` and `drc-extra-g130` for release 2.2) |
| `make g118-pin-rules`, `make g118-pin-rules-before` | the pin-rules bench on the RTL at 8.474 ns, and on release 1.5's RTL, where each fault's run must fail (`g130-` at 7.692 ns) |
| `make g130-overrun-at-grade-period` | the `overrun` run at 7.692 ns, which must fail on its first hold's `STATUS` check while the other runs pass |
| `make g118-layout-picture`, `make g130-layout-picture` | the pictures `doc/layout.png` (above) and `doc/layout_g130.png` from a grade's final DEF |
| `make handoff-g118`, `make handoff-g130` | the hand-off views of a grade, after its sign-off |
| `make g130-pad-map-placed`, `make g130-pad-map-selftest` | the placed layout's pad map against release 1.5's, and that comparison failing on a pad moved by 1 um (`g118-` alike) |
| `python3 -m model.gen_cases` | the testbench's cases in `tests/cases/` (`overrun` and `block_time` have their own `make_case.py`) |

`make handoff-g118` writes release 1.6's GDS, netlist, LVS netlist (from its
sign-off run on the same GDS), LEF, CDL, Liberty and SPEF per corner, SDC per
mode, pad map and BSDL in `build/cinnabar_g118/handoff/` (release 2.2's go to
`build/cinnabar_g130/handoff/`). The Integration chapter lists each view and
its limits. A stage is redone when the content of its inputs changes.
`build/` holds every result, and no view is committed.

## Records

[runs/](runs/) holds the table of runs and a record of each run that decided
something, with excerpts of the sign-off reports. No item stands in
`signoff/pending`. In [doc/](doc/index.rst), the [Releases](doc/release.rst)
chapter gives every release's figures and limits, the
[Design review](doc/design_review.rst) chapter each finding with what covers
it, and the [Verification](doc/verification.rst) and
[Specification](doc/specification.rst) chapters the testbench and budgets.
