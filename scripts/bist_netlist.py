#!/usr/bin/env python3
"""Memory BIST of a netlist through the TAP, with injected SRAM faults.

usage: bist_netlist.py (NETLIST | --rtl) [--runs FILE] [--only NAMES]
           [--sdf FILE --delays min|max] [--out DIR] [--jobs N] [--timeout S]
           [--tb-dir DIR] [--rtl-dir DIR]

Runs bist_netlist_tb.sv around a netlist, or the RTL of design.json, with
sram_fault_model.sv in place of the kit's SRAM models, both from tb/ or the
folder that --tb-dir names. With --rtl-dir the RTL files of design.json are
read from that folder instead of rtl/. The standard runs are fault-free, then
each of the eleven memories with a stuck-at 0, a stuck-at 1, a transition and
a coupling fault, then faults in the first and last words of the deepest, the
widest and the smallest memory. A runs file gives other runs, one a line:
name, the memories expected to fail (comma-separated, or none) and the
plusargs. A run passes when the bench passes, done reads 1 within 12,000 clk
cycles of Update-IR and the fail bits are exactly those of the memories
expected to fail.

With --sdf each run is annotated from a copy of that SDF without the
scan-data checks of scan flops, whose scan enable the bench holds low. Every
timing check that fires after the first rst_n release then fails the run,
except those of flops that sample another clock domain by intent.

The simulator commands come from SIM_BATCH and SIM_BATCH_LOG (zero delay) and
SIM_SDF_RUN (with SDF), set in tools/sim.mk.
"""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
TOP = "bist_netlist_tb"
SCOPE = f"{TOP}.dut"
BOUND = 12000

# BIST register fail bits, from bit 1 up
MEMORIES = ["u_stage_port", "u_stage_stbd", "u_bank0", "u_bank1", "u_bank2", "u_bank3",
            "u_twiddle", "u_replica", "u_tvg", "u_line_port", "u_line_stbd"]
# flops that sample another clock domain by intent: synchronizer first stages,
# and the BIST register, which a poll may capture while done rises
ASYNCHRONOUS = re.compile(r"/(metastable|release_first)\b|^u_tap/mbist_register\b")
MACRO = re.compile(r"^\s*RM_IHPSG13_1P_(\d+)x(\d+)_c2_bm_bist\s+\\?(\S+)", re.M)
WRAPPER = re.compile(r"^\s*rlp_sram_(\d+)x(\d+)\s+(u_\w+)\s*\(", re.M)


def fail(message):
    print(f"bist_netlist: FAIL {message}")
    sys.exit(1)


def command(name, **fields):
    text = os.environ.get(name)
    if not text:
        fail(f"{name} is not set (see tools/sim.mk)")
    for key, value in fields.items():
        if "{" + key + "}" not in text:
            fail(f"{name} lacks {{{key}}} (see tools/sim.mk)")
        text = text.replace("{" + key + "}", str(value))
    return text


def memories(text, rtl):
    found = {}
    if rtl:
        for words, bits, name in WRAPPER.findall(text):
            found.setdefault(name, []).append((name, int(words), int(bits)))
    else:
        for words, bits, path in MACRO.findall(text):
            parts = path.replace("\\", "").split("/")
            if len(parts) >= 2 and parts[-2] in MEMORIES:
                found.setdefault(parts[-2], []).append((".".join(parts[:-1]), int(words), int(bits)))
    missing = [name for name in MEMORIES if len(found.get(name, [])) != 1]
    if missing:
        fail(f"the design does not hold exactly one SRAM for {', '.join(missing)}")
    return {name: found[name][0] for name in MEMORIES}


def design_files(bench, rtl):
    try:
        design = json.loads((ROOT / "design.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read design.json: {error}")
    names = design["files"]
    if rtl:
        outside = [name for name in names if not name.startswith("rtl/")]
        if outside:
            fail(f"design.json names files outside rtl/: {', '.join(outside)}")
        names = [str(Path(rtl) / name.removeprefix("rtl/")) for name in names]
    return [bench / "cells/sg13g2_slgcp_1.v", bench / "cells/sg13g2_mux2_1.v"] + [ROOT / name for name in names]


def fault(name, kind, word, bit, aggressor=None, **options):
    words = [f"+fault_inst=.{name}.", f"+fault_kind={kind}", f"+fault_addr={word}", f"+fault_bit={bit}"]
    if aggressor:
        words += [f"+fault_aggressor_addr={aggressor[0]}", f"+fault_aggressor_bit={aggressor[1]}"]
    words += [f"+fault_{key}={value}" for key, value in options.items()]
    return words


def standard_runs(macros):
    runs = [("fault_free", [], [])]

    # every memory, with cells spread over the array
    for index, name in enumerate(MEMORIES):
        _, depth, width = macros[name]
        word = (97 * index + 13) % depth
        bit = (11 * index + 3) % width
        other_word = (word + depth // 2 + 5) % depth
        other_bit = (bit + width // 2) % width
        aggressor = ((word + 1 + 37 * index) % depth, (bit + 5) % width)
        if aggressor[0] == word:
            aggressor = ((word + 1) % depth, aggressor[1])
        runs.append((f"{name}_sa0", [name], fault(name, "sa0", word, bit)))
        runs.append((f"{name}_sa1", [name], fault(name, "sa1", other_word, other_bit)))
        transition = "tf_up" if index % 2 == 0 else "tf_down"
        runs.append((f"{name}_{transition}", [name], fault(name, transition, other_word, bit)))
        direction = "up" if (index // 3) % 2 == 0 else "down"
        coupling = ["cf_in", "cf_id", "cf_st"][index % 3]
        if coupling == "cf_in":
            options = {"direction": direction}
        elif coupling == "cf_id":
            options = {"direction": direction, "value": index % 2}
        else:
            options = {"state": index % 2, "value": 1 - (index // 3) % 2}
        runs.append((f"{name}_{coupling}", [name], fault(name, coupling, word, bit, aggressor, **options)))

    # first and last words: the deepest, the widest and the smallest memory
    deepest = max(MEMORIES, key=lambda name: macros[name][1])
    widest = max(MEMORIES, key=lambda name: macros[name][2])
    smallest = min(MEMORIES, key=lambda name: macros[name][1] * macros[name][2])
    for name in dict.fromkeys([deepest, widest, smallest]):
        _, depth, width = macros[name]
        last_word = depth - 1
        last_bit = width - 1
        runs += [
            (f"{name}_first_sa1", [name], fault(name, "sa1", 0, 0)),
            (f"{name}_first_tf_down", [name], fault(name, "tf_down", 0, last_bit)),
            (f"{name}_last_sa0", [name], fault(name, "sa0", last_word, last_bit)),
            (f"{name}_last_tf_up", [name], fault(name, "tf_up", last_word, 0)),
            (f"{name}_first_cf_in", [name], fault(name, "cf_in", 0, last_bit, (last_word, 0), direction="down")),
            (f"{name}_last_cf_id", [name], fault(name, "cf_id", last_word, 0, (0, last_bit), direction="up", value=1)),
        ]
    return runs


def read_runs(path):
    runs = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the runs file: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) < 2:
            fail(f"{path}:{number}: a run needs a name and its expected memories")
        expected = [] if words[1] == "none" else words[1].split(",")
        unknown = [name for name in expected if name not in MEMORIES]
        if unknown:
            fail(f"{path}:{number}: unknown memory {', '.join(unknown)}")
        runs.append((words[0], expected, words[2:]))
    if not runs:
        fail(f"no runs in {path}")
    return runs


def file_list(design, bench):
    files = [bench / "sram_fault_model.sv", KIT / "sg13g2_io/verilog/sg13g2_io.v"]
    if isinstance(design, list):
        files += design
    else:
        files += [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v", KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", design]
    files += [bench / "jtag_master.sv", bench / "spi_master.sv", bench / "bist_netlist_tb.sv"]
    for name in files:
        if not Path(name).is_file():
            fail(f"missing file {name}")
    return [str(name) for name in files]


# the simulator gets a process group of its own, so that a run past its time
# is ended with all the workers it started
def simulate(words, out, timeout, log):
    try:
        process = subprocess.Popen(words, cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, start_new_session=True)
    except OSError as error:
        fail(f"simulator did not start: {error}")
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        log.write_text(f"ran past {timeout:.0f} s\n")
        return "timeout"
    log.write_text(output)
    return process.returncode


def run_batch(runs, files, out, args):
    lanes = out / "lanes.txt"
    lanes.write_text("".join(" ".join(plusargs + [f"+period_ns={args.period_ns}"]) + "\n"
                             for _, _, plusargs in runs))
    rows = out / "rows"
    words = shlex.split(command("SIM_BATCH", top=TOP, files=files, lanes=lanes, out=rows,
                                jobs=args.jobs, timeout=int(args.timeout)))
    limit = args.timeout * (len(runs) // args.jobs + 2)
    code = simulate(words, out, limit, out / "batch.log")
    if code == "timeout":
        fail(f"the batch ran past {limit:.0f} s, log in {out / 'batch.log'}")
    logs = []
    for row in range(len(runs)):
        log = Path(command("SIM_BATCH_LOG", out=rows, row=row))
        logs.append(log.read_text(errors="replace") if log.is_file() else "")
    return code, logs


def run_sdf(runs, files, out, args):
    def one(row):
        folder = out / f"run_{row}"
        folder.mkdir(exist_ok=True)
        words = shlex.split(command("SIM_SDF_RUN", top=TOP, files=files, delays=args.delays, scope=SCOPE,
                                    sdf=Path(args.sdf).resolve(), checks=folder / "checks.tsv"))
        words += runs[row][2] + [f"+period_ns={args.period_ns}"]
        code = simulate(words, folder, args.timeout, folder / "sim.log")
        return code, (folder / "sim.log").read_text(errors="replace")

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, range(len(runs))))
    codes = [code for code, _ in results]
    code = 0 if all(code == 0 for code in codes) else 1
    return code, [log for _, log in results], codes


def functional_sdf(path, out):
    """A copy of the SDF without the scan-data checks of scan flops, and with
    an SRAM read from A_BIST_CLK given the delay of the read from A_CLK.

    The SRAM Liberty has no arc from A_BIST_CLK to A_DOUT, so the SDF has
    none, and the simulator would change A_DOUT at the BIST clock's edge. A
    read register whose gated clock lags the macro's BIST clock then takes
    the word of that same edge. The two reads share the array and its output
    stage, so each IOPATH from A_CLK to A_DOUT is repeated from A_BIST_CLK."""
    copy = out / Path(path).name
    scan_data = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL)\s+\((posedge|negedge)\s+SCD\)")
    read_path = re.compile(r"^(\s*\(IOPATH\s+)A_CLK(\s+A_DOUT\[\d+\]\s.*)$")
    dropped = 0
    repeated = 0
    with open(path, errors="replace") as source, open(copy, "w") as target:
        for line in source:
            if scan_data.match(line):
                dropped += 1
                continue
            target.write(line)
            found = read_path.match(line.rstrip("\n"))
            if found:
                target.write(f"{found.group(1)}A_BIST_CLK{found.group(2)}\n")
                repeated += 1
    if repeated == 0:
        fail(f"{path} has no IOPATH from A_CLK to A_DOUT")
    print(f"bist_netlist: {repeated} SRAM read arcs from A_CLK repeated from A_BIST_CLK")
    return copy, dropped


def timing_violations(folder, log):
    """Timing checks after the first rst_n release, less those of flops that
    sample another clock domain by intent."""
    released = re.search(r"^RESET released at ([\d.]+) ns", log, re.M)
    report = folder / "checks.tsv"
    if not released or not report.is_file():
        return None, []
    rows = [line.split("\t") for line in report.read_text().splitlines()]
    try:
        header = rows[0]
        at, instance, check = (header.index(name) for name in ("t", "instance", "check"))
        if any(len(row) != len(header) for row in rows):
            return None, []
        late = [row for row in rows[1:] if int(row[at]) > float(released.group(1)) * 1000.0]
    except (IndexError, ValueError):
        return None, []
    kept = []
    for row in late:
        name = row[instance].removeprefix(SCOPE + ".")
        if not ASYNCHRONOUS.search(name):
            kept.append(f"{row[check]} at {int(row[at]) / 1000.0:.3f} ns on {name}")
    return len(late) - len(kept), kept


def judge(expected, plusargs, code, log):
    faults = []
    result = re.search(r"^MBIST result done (\S) fail ([01]{11})\b", log, re.M)
    window = re.search(r"^MBIST done between (\d+) and (\d+) clk cycles", log, re.M)
    armed = len(re.findall(r"^FAULT armed ", log, re.M))
    injected = any(word.startswith("+fault_inst=") for word in plusargs)
    verdict = [line for line in log.splitlines() if line.startswith("BENCH ")]

    if code == "timeout":
        faults.append("ran past its time")
    elif code not in (0, None) and not verdict:
        faults.append(f"simulator exit code {code}")
    if not verdict:
        faults.append("no verdict line (crash or timeout)")
    elif verdict[-1] != "BENCH PASS":
        errors = [line for line in log.splitlines() if line.startswith("ERROR")]
        faults.append("bench: " + (errors[0] if errors else verdict[-1]))
    if armed != (1 if injected else 0):
        faults.append(f"{armed} faults armed")
    if result is None or window is None:
        faults.append("no BIST result line")
        return faults, "-", "-", "-"

    bits = result.group(2)[::-1]
    seen = [MEMORIES[index] for index, bit in enumerate(bits) if bit == "1"]
    if result.group(1) != "1":
        faults.append("done is not 1")
    if sorted(seen) != sorted(expected):
        faults.append(f"fail bits {result.group(2)}, expected "
                      f"{''.join('1' if MEMORIES[index] in expected else '0' for index in reversed(range(11)))}")
    if int(window.group(2)) > BOUND:
        faults.append(f"done read 1 only after {window.group(2)} clk cycles")
    return faults, result.group(2), window.group(2), ",".join(seen) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--rtl", action="store_true", help="the RTL of design.json instead of a netlist")
    parser.add_argument("--runs", help="runs file instead of the standard runs")
    parser.add_argument("--only", help="comma-separated names of standard runs to keep")
    parser.add_argument("--sdf")
    parser.add_argument("--delays", choices=["min", "max"], default="max")
    parser.add_argument("--out", default=str(ROOT / "build/bist/netlist"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for one run")
    parser.add_argument("--period-ns", type=float, default=8.474)
    parser.add_argument("--tb-dir", default="tb", help="folder of the bench files")
    parser.add_argument("--rtl-dir", help="folder of the RTL files of design.json, with --rtl")
    args = parser.parse_args()

    start = time.monotonic()
    if args.rtl == bool(args.netlist):
        fail("give either a netlist or --rtl")
    if args.rtl_dir and not args.rtl:
        fail("--rtl-dir needs --rtl")
    bench = ROOT / args.tb_dir
    if args.rtl:
        design = design_files(bench, args.rtl_dir)
        for name in design:
            if not name.is_file():
                fail(f"missing file {name}")
        text = "".join(name.read_text(errors="replace") for name in design)
        title = f"RTL of design.json from {args.rtl_dir}" if args.rtl_dir else "RTL of design.json"
    else:
        design = Path(args.netlist).resolve()
        if not design.is_file():
            fail(f"missing netlist {design}")
        text = design.read_text(errors="replace")
        title = design.name
    if args.sdf and (args.rtl or not Path(args.sdf).is_file()):
        fail(f"missing SDF {args.sdf}" if not args.rtl else "SDF needs a netlist")
    macros = memories(text, args.rtl)
    runs = read_runs(args.runs) if args.runs else standard_runs(macros)
    if args.only:
        names = args.only.split(",")
        unknown = [name for name in names if name not in {run[0] for run in runs}]
        if unknown:
            fail(f"no runs named {', '.join(unknown)}")
        runs = [run for run in runs if run[0] in names]

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    files = out / "files.f"
    files.write_text("".join(f"{name}\n" for name in file_list(design, bench)))
    mode = f"SDF {Path(args.sdf).name} ({args.delays})" if args.sdf else "zero delay"
    print(f"bist_netlist: {title}, {mode}, {len(runs)} runs at {args.period_ns} ns, {args.jobs} at a time")

    if args.sdf:
        args.sdf, dropped = functional_sdf(args.sdf, out)
        print(f"bist_netlist: {dropped} scan-data checks taken out of the SDF, since scan_en is held low")
        code, logs, codes = run_sdf(runs, str(files), out, args)
    else:
        code, logs = run_batch(runs, str(files), out, args)
        codes = [None] * len(runs)

    rows = []
    missed = 0
    for row, ((name, expected, plusargs), log) in enumerate(zip(runs, logs)):
        (out / f"{name}.log").write_text(log)
        faults, bits, cycles, seen = judge(expected, plusargs, codes[row], log)
        if args.sdf:
            expected_checks, kept = timing_violations(out / f"run_{row}", log)
            if expected_checks is None:
                faults.append("no timing-check report or reset line")
            elif kept:
                faults.append(f"{len(kept)} timing violations, first {kept[0]}")
            elif expected_checks:
                seen += f" ({expected_checks} crossing checks)"
        rows.append((name, ",".join(expected) or "none", bits, cycles, seen, faults))
        missed += bool(faults)
    if code != 0 and missed == 0:
        missed = len(runs)
        rows = [row[:5] + (["simulator exit code without a failed run"],) for row in rows]

    header = ("run", "expected", "fail bits", "done by", "seen")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(5)]
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)) + "  verdict")
    for row in rows:
        print("  ".join(str(text).ljust(width) for text, width in zip(row[:5], widths)) + "  "
              + ("pass" if not row[5] else "MISS: " + "; ".join(row[5])))
    minutes = (time.monotonic() - start) / 60.0
    if missed:
        fail(f"{missed} of {len(runs)} runs missed, {minutes:.1f} min, logs in {out}")
    print(f"bist_netlist: PASS, {len(runs)} runs, {minutes:.1f} min")


if __name__ == "__main__":
    main()
