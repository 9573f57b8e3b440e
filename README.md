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

The final layout of release 2.0, the 130 MHz grade (run R029).

## Status

**Release 2.0 (130 MHz grade): TODO-G130-STATUS.** Release 2.0 keeps the
function, `ID` (0x524C5002), IDCODE (0x2C1AB001), pads, pad map and package
of release 1.5 on a new layout of every mask, closed at 130 MHz (`clk`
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

The release 1.5 column gives the 118 MHz part from run R027 (fresh clone of
commit 52aaaf1) and the release run R028 on its mended GDS (commit 3e0a231).

| target | release 2.0 measured | release 1.5 | run |
|---|---|---|---|
| SIGNOFF PASS, every mode and corner | TODO-G130 | SIGNOFF PASS, 30 checks; release run 31 | R027, R028 |
| setup at 7.692 ns, slow corner, 5% OCV | TODO-G130 | +0.660 ns at 8.474 ns (shift +2.935 ns) | R027 |
| hold at fast | TODO-G130 | +0.062 ns | R027 |
| port budgets as release 1.5 | TODO-G130 | met | R027 |
| block at most 6,000 cycles | TODO-G130 | 5,573 cycles in the 2.5 MS/s workload | R027 |
| power at most 48.0 mW, full load, typical | TODO-G130 | 42.59 mW (release goal 42.7 mW) | R027 |
| power at 2.75 MS/s (estimate) | TODO-G130 | not applicable at 118 MHz | . |
| idle power at most 15% of full load and 3.0 mW | TODO-G130 | 2.534 mW, 10.2% of 24.840 mW | R027 |
| static IR drop under 1.6% | TODO-G130 | 0.561% on VDD, 0.336% on VSS | R027 |
| signals on Metal1 to Metal5 | TODO-G130 | met | R028 |
| seal ring and fill | TODO-G130 | present, fill mended in commit a881806 | R028 |
| DRC, LVS, the kit's extra rules clean | TODO-G130 | all pass, LVS 26 of 26 | R027, R028 |
| die at most 5,730,000 um2 | TODO-G130 | 5,654,884 um2 (2,378 um square) | R028 |
| core utilization 52% | TODO-G130 | 52.1% at release 1.3's placement, plus 768 cells in decap space | CI on e589aa1, R027 |
| mutants 26 of 30 and 14 of 20 | TODO-G130 | 26 of 30, 14 of 20 | R027 |
| coverage 90% of lines and branches | TODO-G130 | 99.5%, 98.9% | R027 |
| own checks and final-netlist simulations | TODO-G130 | every one passes | R027 |

## Open items and known limits

- Release 2.0: TODO-G130-LIMITS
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

The test command is `make ci`. On release 1.3's configuration and flow it
runs the reference model's tests, the
sign-off command's lock, design, bench and mutant checks, the flow from
synthesis through stitched global placement with its constraint, floorplan and
equivalence checks and the early sign-off run, the own checks' self-tests,
the memory BIST check's self-test on the RTL and the mask comparison's
self-test (11 minutes on commit e589aa1, `.ci/run` in a fresh clone with no
HOME). The self-tests of the
final-netlist simulations need a layout and run in `make signoff`. `.ci/run`
installs what it needs and calls it.

`make signoff` builds and judges release 2.0 alone: its GDS, `signoff run
signoff/cinnabar_g130.toml`, the grade's own checks and final-netlist
simulations at 7.692 ns and the kit's extra DRC rules (TODO-G130-TIME from a
fresh clone). `make signoff-r15` rebuilds releases 1.3 to 1.5 and runs their
three configurations, own checks and final-netlist simulations one after the
other, as run R027 did in 4 h 19 min from a fresh clone. Both take
`SIGNOFF_FLAGS=--record` or `--release`.

| release | commit | runs | signed off | rebuilt by |
|---|---|---|---|---|
| 2.0 (130 MHz) | this one | TODO-G130 | TODO-G130 | `make signoff` |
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
