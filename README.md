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

The picture is the routed layout of RUN_PICTURE: the staging SRAMs on the west
edge, the four engine banks around the butterfly channel in the middle, the
replica memory on the south edge, the line memories and the gain memory on
the north and east edges, inside the 74-pad ring.

**Status: not signed off.** SIGNOFF_STATUS

## Targets and results

TARGETS_TABLE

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
something; [signoff/pending](signoff/pending) lists every open sign-off item
with its figure, and [doc/design_review.rst](doc/design_review.rst) the
review findings with what covers each.
