#!/usr/bin/env python3
"""Activity files of the workload's idle and full-load windows on a netlist.

usage: activity_window.py NETLIST [--out DIR] [--period-ns NS] [--timeout S]
                          [--design FILE] [--clk-period-ns NS]

Runs the bench of design.json, or of the design file that --design names,
with its workload plusargs on the netlist and reads FIGURE idle_start_ns,
idle_end_ns, full_start_ns and full_end_ns. The run must end with BENCH PASS.
Each window is then simulated again and dumped from its start to its end as
DIR/idle.vcd and DIR/full.vcd, under the scope activity_tb/bench/dut. With
--period-ns, a third window of that length from the start of the full-load
window is dumped as DIR/period.vcd. With --clk-period-ns every run gets
+period_ns, and the clk period measured at the netlist's clk port in each
window must equal it. The simulator command comes from SIM_RUN
(tools/sim.mk).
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
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAMS = ["512x32", "256x32", "512x64", "256x16"]
WINDOWS = ("idle", "full")

WRAPPER = """`timescale 1ns/1ps
module activity_tb;
  {bench} bench ();
  real start_ns;
  real end_ns;
  string file_name;
  initial begin
    if (!$value$plusargs("dump_start_ns=%f", start_ns) || !$value$plusargs("dump_end_ns=%f", end_ns)
        || !$value$plusargs("dump_file=%s", file_name))
      $fatal(1, "activity window not given");
    #(start_ns * 1ns);
    $dumpfile(file_name);
    $dumpvars(0, bench.dut);
    fork
      measure_clock();
    join_none
    #((end_ns - start_ns) * 1ns);
    $display("ACTIVITY WINDOW %0.0f %0.0f", start_ns, end_ns);
    $finish;
  end

  // shortest of eight periods, so that a stopped clock does not count
  task automatic measure_clock();
    realtime rise;
    realtime shortest = 0.0;
    @(posedge bench.dut.clk);
    rise = $realtime;
    repeat (8) begin
      @(posedge bench.dut.clk);
      if (shortest == 0.0 || $realtime - rise < shortest)
        shortest = $realtime - rise;
      rise = $realtime;
    end
    $display("ACTIVITY CLOCK %0.4f", shortest);
  endtask
endmodule
"""


def fail(message):
    print(f"activity_window: FAIL {message}")
    sys.exit(1)


def simulate(command, top, listing, plusargs, out, name, timeout):
    words = shlex.split(command.replace("{top}", top).replace("{files}", str(listing))) + plusargs
    try:
        result = subprocess.run(words, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{name}: simulation ran past {timeout:.0f} s")
    except OSError as error:
        fail(f"{name}: simulator did not start: {error}")
    (out / f"{name}.log").write_text(result.stdout)
    if result.returncode != 0:
        print("\n".join(result.stdout.splitlines()[-10:]))
        fail(f"{name}: simulator exit code {result.returncode}, log in {out / (name + '.log')}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--out", default=str(ROOT / "build/own/activity"))
    parser.add_argument("--period-ns", type=float)
    parser.add_argument("--timeout", type=float, default=3600.0)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--clk-period-ns", type=float)
    args = parser.parse_args()

    command = os.environ.get("SIM_RUN")
    if not command or "{top}" not in command or "{files}" not in command:
        fail("SIM_RUN is not set, or lacks {top} and {files} (see tools/sim.mk)")
    netlist = Path(args.netlist).resolve()
    if not netlist.is_file():
        fail(f"missing netlist {netlist}")
    try:
        bench = json.loads((ROOT / args.design).read_text())["bench"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the bench of {args.design}: {error}")
    plusargs = [entry for entry in bench["plusargs"] if "workload" in entry]
    if len(plusargs) != 1:
        fail(f"{args.design} has no single workload run")
    plusargs = plusargs[0].split()
    if args.clk_period_ns:
        if any(word.startswith("+period_ns=") for word in plusargs):
            fail(f"{args.design} sets the workload's period itself")
        plusargs.append(f"+period_ns={args.clk_period_ns:g}")
        print(f"activity_window: bench of {args.design} at a clk period of {args.clk_period_ns:g} ns")

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "activity_tb.sv").write_text(WRAPPER.format(bench=bench["top"]))
    files = ["+define+FUNCTIONAL",
             KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
             *[KIT / f"sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in SRAMS],
             KIT / "sg13g2_io/verilog/sg13g2_io.v",
             KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
             KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
             netlist, *[ROOT / name for name in bench["files"]]]
    (out / "bench.f").write_text("".join(f"{name}\n" for name in files))
    (out / "window.f").write_text("".join(f"{name}\n" for name in files + [out / "activity_tb.sv"]))

    # the whole workload once, for its verdict and its windows
    log = simulate(command, bench["top"], out / "bench.f", plusargs, out, "workload", args.timeout)
    if not re.search(r"^BENCH PASS\s*$", log, re.M) or re.search(r"^BENCH FAIL", log, re.M):
        fail(f"the workload run on the netlist did not pass, log in {out / 'workload.log'}")
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+_ns) ([\d.]+)\s*$", log, re.M)}
    for window in WINDOWS:
        start, end = figures.get(f"{window}_start_ns", 0.0), figures.get(f"{window}_end_ns", 0.0)
        if not 0.0 < start < end:
            fail(f"no {window} window in the workload run ({start:.0f} to {end:.0f} ns)")
        print(f"activity_window: {window} from {start:.0f} ns to {end:.0f} ns")
    windows = list(WINDOWS)
    if args.period_ns:
        figures["period_start_ns"] = figures["full_start_ns"]
        figures["period_end_ns"] = figures["full_start_ns"] + args.period_ns
        windows.append("period")

    for window in windows:
        start, end = figures[f"{window}_start_ns"], figures[f"{window}_end_ns"]
        dump = out / f"{window}.vcd"
        dump.unlink(missing_ok=True)
        log = simulate(command, "activity_tb", out / "window.f",
                       plusargs + [f"+dump_start_ns={start:.0f}", f"+dump_end_ns={end:.0f}", f"+dump_file={dump}"],
                       out, window, args.timeout)
        if f"ACTIVITY WINDOW {start:.0f} {end:.0f}" not in log or not dump.is_file() or dump.stat().st_size == 0:
            fail(f"{window}: no complete dump, log in {out / (window + '.log')}")
        clock = re.search(r"^ACTIVITY CLOCK ([\d.]+)\s*$", log, re.M)
        if clock:
            print(f"activity_window: {window}: clk period {float(clock.group(1)):.3f} ns")
        if args.clk_period_ns:
            if not clock:
                fail(f"{window}: no clk period measured, log in {out / (window + '.log')}")
            if abs(float(clock.group(1)) - args.clk_period_ns) > 0.0005:
                fail(f"{window}: clk period {float(clock.group(1)):.3f} ns in the simulation, "
                     f"{args.clk_period_ns:g} ns asked")
        print(f"activity_window: {dump} ({dump.stat().st_size / 1e6:.0f} MB)")
    print("activity_window: PASS")


if __name__ == "__main__":
    main()
