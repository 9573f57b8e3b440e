#!/usr/bin/env python3
"""Four-state reset check of the whole chip.

usage: fourstate_reset.py [--netlist FILE] [--plusargs FILE] [--out DIR] [--timeout S]

Runs tb/fourstate_tb.sv around cinnabar, on the RTL of design.json or on a
netlist with the kit's cell models, and fails if a control output is X later
than 100 clk cycles after the release of rst_n. The simulator command comes
from the environment variable SIM_RUN (set in tools/sim.mk), with {top} and
{files} in it. A plusargs file adds plusargs, one or more a line.
"""

import argparse
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAMS = ["512x32", "256x32", "512x64", "256x16"]


def fail(message):
    print(f"fourstate_reset: FAIL {message}")
    sys.exit(1)


def file_list(netlist):
    files = ["+define+FUNCTIONAL"]
    files.append(KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    files += [KIT / f"sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in SRAMS]
    files.append(KIT / "sg13g2_io/verilog/sg13g2_io.v")

    # the netlist takes every cell from the kit, the RTL only the two cells it instantiates
    if netlist:
        files.append(KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v")
        files.append(KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v")
        files.append(Path(netlist).resolve())
    else:
        files.append(ROOT / "tb/cells/sg13g2_slgcp_1.v")
        files.append(ROOT / "tb/cells/sg13g2_mux2_1.v")
        design = json.loads((ROOT / "design.json").read_text())
        files += [ROOT / name for name in design["files"]]
    files.append(ROOT / "tb/fourstate_tb.sv")

    for name in files[1:]:
        if not Path(name).is_file():
            fail(f"missing file {name}")
    return [str(name) for name in files]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist")
    parser.add_argument("--plusargs")
    parser.add_argument("--out", default=str(ROOT / "build/own/fourstate"))
    parser.add_argument("--timeout", type=float, default=900.0)
    args = parser.parse_args()

    command = os.environ.get("SIM_RUN")
    if not command or "{top}" not in command or "{files}" not in command:
        fail("SIM_RUN is not set, or lacks {top} and {files} (see tools/sim.mk)")

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    listing = out / "files.f"
    listing.write_text("\n".join(file_list(args.netlist)) + "\n")

    plusargs = []
    if args.plusargs:
        if not Path(args.plusargs).is_file():
            fail(f"missing plusargs file {args.plusargs}")
        plusargs = Path(args.plusargs).read_text().split()

    words = shlex.split(command.replace("{top}", "fourstate_tb").replace("{files}", str(listing)))
    words += plusargs
    print("fourstate_reset: " + ("netlist " + args.netlist if args.netlist else "RTL of design.json"))
    log = out / "sim.log"
    try:
        result = subprocess.run(words, cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout:.0f} s")
    except OSError as error:
        fail(f"simulator did not start: {error}")
    log.write_text(result.stdout)

    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("fourstate:") or line.startswith("FOURSTATE"):
            print(line)
    verdicts = [line for line in lines if line.startswith("FOURSTATE ")]
    if result.returncode != 0:
        print("\n".join(lines[-15:]))
        fail(f"simulator exit code {result.returncode}, log in {log}")
    if len(verdicts) != 1 or not verdicts[0].startswith("FOURSTATE PASS"):
        fail(f"no pass line from the harness, log in {log}")
    print("fourstate_reset: PASS")


if __name__ == "__main__":
    main()
