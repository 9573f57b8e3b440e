# Cinnabar-RLP

Cinnabar-RLP is the range-line processor of a side-scan sonar towfish, a full
chip in IHP SG13G2 with 74 pads, eleven single-port SRAMs and about 27,000
cells. It pulse-compresses the port and starboard baseband samples by
overlap-save against each side's chirp replica, forms magnitude and
time-varied gain, tracks the bottom, resamples each line from slant to
ground range and sends one 8-bit line per side per ping. The host
configures it over SPI, and boundary scan, four scan chains and memory BIST
serve production test. The part has one function in two speed grades,
118 MHz (releases 1.0 to 1.5) and 130 MHz (release 2.0). The specification is in [doc/](doc/index.rst), starting with
the Interface chapter.

<img src="doc/layout_g130.png" width="420" alt="final layout of the 130 MHz grade">

The final layout of release 2.0, the 130 MHz grade (`make g130-layout-picture`, from the DEF that runs R029 and R030 built at commit 060e61a).

## Status

**Release 2.0 (130 MHz grade): SIGNOFF PASS at commit 060e61a**, whose layout
later commits rebuild unchanged (no stage's inputs changed), from a fresh
clone in run R030 and in the release run R031, with every own check and
final-netlist simulation passing at 7.692 ns and the kit's extra DRC rules
clean. One item is open: the die is 2,385 um square, 7 um wider than release
1.5's, so the comparison with release 1.5's pad map fails on the pad
coordinates (same pads, order and boundary cells). Release 2.0 keeps the
function, `ID` (0x524C5002), IDCODE (0x2C1AB001), pads and pad order of
release 1.5 on a new layout of every mask, closed at 130 MHz (`clk`
7.692 ns, `line_clk` 30.768 ns). At the block budget of 6,000 cycles it takes
2.75 MS/s a side (Specification chapter, section Clocking, subsection The
130 MHz grade). Its RTL is `rtl/*.sv` with `rtl/g130/*.sv` in place of their
namesakes, and it has its own constraints (`constraints/g130/`), layout flow
(`flow/g130/`, included by `flow/g130/g130.mk`), design file
(`designs/cinnabar_g130.json`) and sign-off configuration
(`signoff/cinnabar_g130.toml` with the locked limits
`signoff/cinnabar_g130.limits.toml`).

Release 1.5 (118 MHz, commit 3e0a231) is signed off, with SIGNOFF PASS from
a fresh clone in run R027 and in the release run R028. Releases 1.0, 1.3 and
1.4 are signed off and releases 1.1 and 1.2 are not, on the mutant bar, as
the [Releases](doc/release.rst) chapter gives with the figures, runs and
known limits of each.

## Targets and results

The release 2.0 column gives the 130 MHz grade from run R030 (fresh clone of
commit 060e61a, `make signoff SIGNOFF_FLAGS=--record`) and its release run
R031 in the same clone; the run column names release 1.5's runs. The release
1.5 column gives the 118 MHz part from run R027 (fresh clone of commit
52aaaf1) and the release run R028 on its mended GDS (commit 3e0a231).

| target | release 2.0 measured | release 1.5 | run |
|---|---|---|---|
| SIGNOFF PASS, every mode and corner | SIGNOFF PASS, 29 checks; release run 30, record 20 of 20 | SIGNOFF PASS, 30 checks; release run 31 | R027, R028 |
| setup at 7.692 ns, slow corner, 5% OCV | +0.602 ns (shift +4.726 ns) | +0.660 ns at 8.474 ns (shift +2.935 ns) | R027 |
| hold at fast | +0.061 ns | +0.062 ns | R027 |
| port budgets as release 1.5 | met (sdc 41 of 41, clocks 53 of 53) | met | R027 |
| block at most 6,000 cycles | 5,572 cycles in the 2.5 MS/s workload | 5,573 cycles in the 2.5 MS/s workload | R027 |
| power at most 48.0 mW, full load, typical | 42.81 mW | 42.59 mW (release goal 42.7 mW) | R027 |
| power at 2.75 MS/s (estimate) | about 42.9 mW; at most 47.1 mW if every unit rose with the rate | not applicable at 118 MHz | . |
| idle power at most 15% of full load and 3.0 mW | 2.446 mW, 9.8% of 24.870 mW | 2.534 mW, 10.2% of 24.840 mW | R027 |
| static IR drop under 1.6% | 0.299% on VDD, 0.282% on VSS | 0.561% on VDD, 0.336% on VSS | R027 |
| signals on Metal1 to Metal5 | met, nothing above Metal5 | met | R028 |
| seal ring and fill | present | present, fill mended in commit a881806 | R028 |
| DRC, LVS, the kit's extra rules clean | all pass, LVS 26 of 26, extra rules 863 and density | all pass, LVS 26 of 26 | R027, R028 |
| die at most 5,730,000 um2 | 5,688,225 um2 (2,385 um square) | 5,654,884 um2 (2,378 um square) | R028 |
| core utilization 52% | 52.0% placed | 52.1% at release 1.3's placement, plus 768 cells in decap space | CI on e589aa1, R027 |
| mutants 26 of 30 and 14 of 20 | 26 of 30, 14 of 20 | 26 of 30, 14 of 20 | R027 |
| coverage 90% of lines and branches | 99.5%, 98.9% | 99.5%, 98.9% | R027 |
| own checks and final-netlist simulations | every one passes, at 7.692 ns (four-state at its harness's clock); the hand-off's pad map comparison fails (coordinates, die 7 um wider) | every one passes | R027 |

## Open items and known limits

- Release 2.0: the locked `overrun` case was planned for the 118 MHz ratio
  of `clk` to the sample clock and runs at 8.474 ns; at 7.692 ns it fails
  (`make g130-overrun-at-grade-period`), so overrun, BIST holds against a
  busy engine and the `BLOCK_CYCLES` walk above 2.5 MS/s are not simulated at
  the grade's ratio, and no run supplies samples at 2.75 MS/s. The power at
  2.75 MS/s is an estimate (Releases chapter, section Release 2.0).
- Open in release 2.0: the die is 2,385 um square, 7 um wider than release
  1.5's, since the core is sized by release 1.3's rule from the grade's own
  netlist. Pads, their order, cells and boundary cells are release 1.5's, but
  each pad and bond pad sits up to 3.5 um a side from its release 1.5 place
  (7 um in die coordinates), so `make handoff-g130` fails its comparison with
  release 1.5's pad map and the package's bond diagram must follow (design
  review R7-6). A trial layout at release 1.5's die closes by the flow's
  figures (run R033) but has no sign-off yet.
- Release 2.0's four-state reset check runs the locked harness, whose clock
  is its own (8.474 ns, without delays); every other own check and
  final-netlist simulation runs at 7.692 ns.
- A ping that loses both of its block 0s carries an earlier ping's number in
  its line headers (Interface chapter, section Line port).
- The BIST read path from `A_BIST_CLK` is timed by nothing, since the SRAM
  Liberty has no arc from it to `A_DOUT`. The final-netlist BIST simulation
  with SDF, at slow and fast, gives it the functional read's delay and is its
  only check.
- The IDCODE manufacturer field is 0x000 until the customer's JEDEC code is
  known, in the RTL and the BSDL together. The BSDL has been parsed only by
  the project's own reader and simulation.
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
130 MHz grade, the flows of release 1.3 and of the grade from synthesis
through stitched global placement with their constraint and equivalence
checks and early sign-off runs (release 1.3's floorplan check too), the own
checks' self-tests, the memory BIST check's self-test on the RTL and the mask
comparison's self-test (14 minutes 21 seconds on commit d3553a3, `.ci/run`
in a fresh clone with no HOME; run R031). The self-tests of the final-netlist
simulations need a layout and run in `make signoff`. `.ci/run` installs what
it needs and calls it.

`make signoff` builds and judges release 2.0 alone: its GDS, `signoff run
signoff/cinnabar_g130.toml`, the grade's own checks and final-netlist
simulations at 7.692 ns and the kit's extra DRC rules (2 h 34 min from a
fresh clone in run R030). From commit 539787e on, its own checks also
compare the pad map with release 1.5's, which fails on the open item above,
so `make signoff` ends with exit status 1 until it is closed. `make signoff-r15` rebuilds releases 1.3 to 1.5 and runs their
three configurations, own checks and final-netlist simulations one after the
other, as run R027 did in 4 h 19 min from a fresh clone. Both take
`SIGNOFF_FLAGS=--record` or `--release`.

| release | commit | runs | signed off | rebuilt by |
|---|---|---|---|---|
| 2.0 (130 MHz) | 060e61a | R029 to R032 | yes, but for the pad map comparison (open) | `make signoff` |
| 1.5 | 3e0a231 | R027, R028 | yes | `git checkout 3e0a231 && make signoff` (builds 1.3 and 1.4 on the way) |
| 1.4 | fd29b24 | R021 to R023 | yes | `git checkout fd29b24 && make signoff` (builds 1.3 on the way) |
| 1.3 | 4948b5b | R019, R020 | yes | `git checkout 4948b5b && make signoff` |
| 1.2 | 4fdf972 | R017, R018 | no, mutant bar | `git checkout 4fdf972 && make signoff` |
| 1.1 | 06ea8d2 | R013 to R015 | no, mutant bar | `git checkout 06ea8d2 && make signoff` |
| 1.0 | 19e45a1 | R010, R011 | yes | `git checkout 19e45a1 && make signoff` |

At the commit of an earlier release the lock check (`signoff lock`, and the
`lock` check of `signoff run`) now fails on the files locked after that
commit, the grade's limits `signoff/cinnabar_g130.limits.toml` among them, so
a rebuild there gives no SIGNOFF PASS. Releases 1.3 to 1.5 are rebuilt and
judged at this commit by `make signoff-r15`.

| command | result |
|---|---|
| `make g130-gds` | the grade's layout to GDS with seal ring and fill, in `build/cinnabar_g130/` |
| `make g130-ci-flow` | constraint check, equivalence proof and early sign-off on the grade's stitched placement |
| `make g130-own-checks`, `make g130-final-simulations`, `make drc-extra-g130` | the steps of `make signoff` after the sign-off command |
| `make g130-overrun-at-grade-period` | the `overrun` run at 7.692 ns, which must fail on its first hold's `STATUS` check while the other runs pass |
| `make g130-layout-picture` | the picture above, from the grade's final DEF |
| `make gds`, `make eco-gds`, `make eco2-gds` | the layouts of releases 1.3, 1.4 and 1.5 in `build/cinnabar/`, `build/cinnabar_eco/` and `build/cinnabar_eco2/` |
| `make handoff-g130`, `make handoff-eco2` | the hand-off views of releases 2.0 and 1.5, after their sign-off |
| `python3 -m model.gen_cases` | the testbench's cases in `tests/cases/` (`overrun` and `block_time` have their own `make_case.py`) |

`make handoff-g130` writes the grade's GDS, netlist, LVS netlist (from its
sign-off run on the same GDS), LEF, CDL, Liberty and SPEF per corner, SDC per
mode, pad map and BSDL in `build/cinnabar_g130/handoff/`, and `make signoff`
runs the final-netlist BIST and boundary-register simulations. The
Integration chapter lists each view and its limits. A stage is redone when
the content of its inputs changes. `build/` holds every result, and no view
is committed.

## Records

[runs/](runs/) holds the table of runs and a record of each run that decided
something, with excerpts of the sign-off reports. No item stands in
`signoff/pending`. In [doc/](doc/index.rst), the [Releases](doc/release.rst)
chapter gives every release's figures and limits, the
[Design review](doc/design_review.rst) chapter each finding with what covers
it, and the [Verification](doc/verification.rst) and
[Specification](doc/specification.rst) chapters the testbench and budgets.
