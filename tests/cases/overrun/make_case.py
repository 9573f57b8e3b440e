#!/usr/bin/env python3
"""Data of the overrun testbench, tb/overrun_tb.sv.

usage: make_case.py [--record] [--out DIR]

Writes setup.hex and samples.hex: three pings of seabed echoes, the first
for the tracker to lock on, the second with a port bottom at 41 and no
starboard bottom, the third a normal scene. The scene is checked against the
model's tracker first, because the testbench relies on ping 1's altitude.

With --record the testbench then runs with +record, and the bytes that the
RTL sent become expected.hex. The lines of an overrun are not predicted by
the model, which has no timing of line memory writes against reads, so
expected.hex is a recorded regression of the RTL and not a model comparison.
Record again only after a change that is meant to alter these lines, and
check the new lines and the resampler mutant first.

The simulator command comes from the environment variable SIM_RUN, with {top}
and {files} in it, as tools/sim.mk sets it:

    make -f tools/sim.mk --eval 'overrun: ; python3 tests/cases/overrun/make_case.py --record' overrun
"""

import argparse
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import scene
from model.chip import Chip
from model.gen_cases import sample_word, seabed_ping, waves

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAMS = ["512x32", "256x32", "512x64", "256x16"]
TOP = "overrun_tb"
FIRST_ALTITUDE = 49
ALTITUDE = 42

# ping 1: port bottom found in word 10, read ahead to word 11, altitude 46.25 in word 11
WANTED = [([48, 48], 48.0), ([41, None], 46.25)]


def fail(message):
    print(f"make_case: FAIL {message}")
    sys.exit(1)


def case_data():
    rng = np.random.default_rng(7717)
    first = scene.Seabed(FIRST_ALTITUDE, bottom=3000, backscatter=300, noise=20, targets=[(900, 1200)])
    port = scene.Seabed(ALTITUDE, bottom=3000, backscatter=300, noise=20, targets=[(700, 900), (1500, 600)])
    quiet = scene.Seabed(ALTITUDE, bottom=200, backscatter=40, noise=10)
    starboard = scene.Seabed(ALTITUDE + 1, backscatter=300, noise=20, targets=[(1100, 800)], shadows=[(1105, 1180)])
    pings = [seabed_ping(rng, first, first), seabed_ping(rng, port, quiet), seabed_ping(rng, port, starboard)]

    port_wave, starboard_wave = waves()
    writes = scene.setup_writes(scene.replica_spectrum(port_wave), scene.replica_spectrum(starboard_wave),
                                scene.gain_curve(), scene.default_registers(threshold=0x4000, gate=2047))
    return writes, pings


def check_scene(writes, pings):
    chip = Chip()
    for address, data in writes:
        chip.write(address, data)
    for number, (port, starboard) in enumerate(pings):
        result = chip.ping(port, starboard)
        if number < len(WANTED) and (result.detections, result.altitude / 16) != WANTED[number]:
            fail(f"ping {number}: detections {result.detections}, altitude {result.altitude / 16}; "
                 f"{WANTED[number][0]} and {WANTED[number][1]} wanted")


def file_list():
    files = ["+define+FUNCTIONAL"]
    files.append(KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    files += [KIT / f"sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in SRAMS]
    files.append(KIT / "sg13g2_io/verilog/sg13g2_io.v")
    files.append(ROOT / "tb/cells/sg13g2_slgcp_1.v")
    files.append(ROOT / "tb/cells/sg13g2_mux2_1.v")
    design = json.loads((ROOT / "design.json").read_text())
    files += [ROOT / name for name in design["files"]]
    files += [ROOT / "tb" / name for name in
              ("sample_source.sv", "spi_master.sv", "jtag_master.sv", "line_monitor.sv", "overrun_tb.sv")]
    for name in files[1:]:
        if not Path(name).is_file():
            fail(f"missing file {name}")
    return [str(name) for name in files]


def record(folder, out):
    command = os.environ.get("SIM_RUN")
    if not command or "{top}" not in command or "{files}" not in command:
        fail("SIM_RUN is not set, or lacks {top} and {files} (see tools/sim.mk)")

    out.mkdir(parents=True, exist_ok=True)
    listing = out / "files.f"
    listing.write_text("\n".join(file_list()) + "\n")
    recorded = out / "expected.hex"
    recorded.unlink(missing_ok=True)

    words = shlex.split(command.replace("{top}", TOP).replace("{files}", str(listing)))
    words += [f"+record={recorded}"]
    result = subprocess.run(words, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / "sim.log").write_text(result.stdout)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "BENCH PASS" not in lines or "BENCH FAIL" in result.stdout:
        print("\n".join(lines[-15:]))
        fail(f"the recording run did not pass, log in {out / 'sim.log'}")
    if not recorded.is_file():
        fail("the testbench wrote no bytes")

    body = [line for line in recorded.read_text().splitlines() if not line.startswith("//")]
    banner = ("// recorded from the RTL, not predicted by the model: "
              "python3 tests/cases/overrun/make_case.py --record")
    (folder / "expected.hex").write_text("\n".join([banner] + body) + "\n")
    print(f"make_case: {len(body)} bytes recorded into {folder / 'expected.hex'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--record", action="store_true")
    parser.add_argument("--out", default=str(ROOT / "build/overrun"))
    args = parser.parse_args()

    writes, pings = case_data()
    check_scene(writes, pings)

    folder = Path(__file__).resolve().parent
    banner = "// generated by python3 tests/cases/overrun/make_case.py"
    setup = [format((address << 32) | data, "012x") for address, data in writes]
    samples = []
    for port, starboard in pings:
        for n in range(len(port)):
            samples.append(sample_word(1 if n == 0 else 0, port[n], starboard[n]))
    (folder / "setup.hex").write_text("\n".join([banner] + setup) + "\n")
    (folder / "samples.hex").write_text("\n".join([banner] + samples) + "\n")
    print(f"make_case: {len(setup)} setup writes, {len(samples)} samples")

    if args.record:
        record(folder, Path(args.out).resolve())


if __name__ == "__main__":
    main()
