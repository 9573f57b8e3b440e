#!/usr/bin/env python3
"""Workload run of the bench with the scan_out check on a final netlist.

usage: scan_out_test.py NETLIST --bench FILE --out DIR --expect pass|fail
                        [--design DESIGN] [--timeout S]

FILE is the bench patched with eco/scan_out_zero.patch, which stands in for
the cinnabar_tb.sv of the bench of DESIGN (design.json unless given). With --expect pass the run must end with BENCH PASS and
no scan_out error. With --expect fail it must end with BENCH FAIL, every
error line must be a scan_out one and each of the four bits must be named
in them. The simulator command comes from SIM_RUN (tools/sim.mk), and the
models are those of scripts/activity_window.py.
"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from activity_window import KIT, SRAMS  # noqa: E402

BENCH_NAME = "cinnabar_tb.sv"
ARMED = re.compile(r"^scan_out check armed at ([\d.]+) ns\s*$", re.M)
SCAN_OUT_ERROR = re.compile(r"^ERROR [\d.]+ ns: scan_out bits? .*$", re.M)
ANY_ERROR = re.compile(r"^ERROR .*$", re.M)
SCAN_OUT_BITS = re.compile(r"scan_out bits? ([\d,]+) seen")


def fail(message):
    print(f"scan_out_test: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", choices=("pass", "fail"), required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--timeout", type=float, default=1800.0)
    args = parser.parse_args()

    command = os.environ.get("SIM_RUN")
    if not command or "{top}" not in command or "{files}" not in command:
        fail("SIM_RUN is not set, or lacks {top} and {files} (see tools/sim.mk)")
    netlist = Path(args.netlist).resolve()
    if not netlist.is_file():
        fail(f"missing netlist {netlist}")
    patched = Path(args.bench).resolve()
    if not patched.is_file() or "scan_out check armed" not in patched.read_text():
        fail(f"{patched} is not the bench with the scan_out check")
    design = Path(args.design)
    if not design.is_absolute():
        design = ROOT / design
    if not design.is_file():
        fail(f"missing design file {design}")
    bench = json.loads(design.read_text())["bench"]
    replaced = [name for name in bench["files"] if Path(name).name == BENCH_NAME]
    if len(replaced) != 1:
        fail(f"{design.name}'s bench has no single {BENCH_NAME}")
    plusargs = [entry for entry in bench["plusargs"] if "workload" in entry]
    if len(plusargs) != 1:
        fail(f"{design.name} has no single workload run")
    plusargs = plusargs[0].split()

    # netlist and models as for the activity windows
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    files = ["+define+FUNCTIONAL",
             KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
             *[KIT / f"sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in SRAMS],
             KIT / "sg13g2_io/verilog/sg13g2_io.v",
             KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
             KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
             netlist, *[patched if name == replaced[0] else ROOT / name for name in bench["files"]]]
    listing = out / "bench.f"
    listing.write_text("".join(f"{name}\n" for name in files))

    words = shlex.split(command.replace("{top}", bench["top"]).replace("{files}", str(listing))) + plusargs
    log_file = out / "workload.log"
    print(f"scan_out_test: {' '.join(words)}")
    try:
        result = subprocess.run(words, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout:.0f} s")
    except OSError as error:
        fail(f"simulator did not start: {error}")
    log = result.stdout
    log_file.write_text(log)

    armed = ARMED.search(log)
    passed = re.search(r"^BENCH PASS\s*$", log, re.M)
    failed = re.search(r"^BENCH FAIL.*$", log, re.M)
    scan_out_errors = SCAN_OUT_ERROR.findall(log)
    other_errors = [line for line in ANY_ERROR.findall(log) if not SCAN_OUT_ERROR.match(line)]
    for line in scan_out_errors + other_errors[:10]:
        print(line)
    count = re.search(r"^scan_out was not 0 at \d+ clk edges.*$", log, re.M)
    if count:
        print(count.group(0))
    if not armed:
        fail(f"the scan_out check was never armed, log in {log_file}")
    print(f"scan_out_test: checked from {float(armed.group(1)):.0f} ns")
    if not passed and not failed:
        print("\n".join(log.splitlines()[-10:]))
        fail(f"the bench stopped without its verdict (exit code {result.returncode}), log in {log_file}")

    if args.expect == "pass":
        if scan_out_errors or failed or not passed or result.returncode != 0:
            fail(f"the workload run did not pass (exit code {result.returncode}), log in {log_file}")
    else:
        if not scan_out_errors:
            fail(f"no scan_out error on a netlist that must show one, log in {log_file}")
        if other_errors:
            fail(f"errors other than scan_out, log in {log_file}")
        # every chain end must be seen to move, or the workload leaves that bit untested
        seen = {bit for line in scan_out_errors for bit in SCAN_OUT_BITS.search(line).group(1).split(",")}
        missing = sorted({"0", "1", "2", "3"} - seen)
        if missing:
            fail(f"scan_out {','.join(missing)} never seen wrong, so the workload does not test them")
        if passed or not failed or result.returncode == 0:
            fail(f"the bench did not fail on the scan_out errors (exit code {result.returncode}), log in {log_file}")
        print(failed.group(0))
        print("scan_out_test: the scan_out check fails as expected")
    print("scan_out_test: PASS")


if __name__ == "__main__":
    main()
