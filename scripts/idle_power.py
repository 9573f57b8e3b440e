#!/usr/bin/env python3
"""Idle against full-load standard-cell power.

usage: idle_power.py --netlist V --sdc SDC --lib LIB... --idle ACT --full ACT
                     [--spef SPEF] [--idle-bound-mw MW] [--period ACT] [--top cinnabar]
                     [--scope cinnabar_tb/dut] [--clk-period-ns NS] [--out DIR]

Each activity file (VCD, or SAIF by its suffix) holds one window of the
bench's workload run on the netlist: idle from idle_start_ns to idle_end_ns,
full load from full_start_ns to full_end_ns. Standard-cell power is the
sequential, combinational and clock groups of the timer's power report, so
macros and pads are left out. Idle must be at most 15% of full load, and at
most --idle-bound-mw where that is given, and the activity file must annotate
at least 90% of the pins. With --clk-period-ns the constraints must give the
clock clk that period, the one the activity was simulated at. Each window's
power of every instance is written to WINDOW_instances.tsv beside the reports.
A --period activity file, a longer window from the start of full load, is
reported as well and judged by nothing.
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT_PCT = 15.0
ANNOTATED_PCT = 90.0
GROUPS = ("Sequential", "Combinational", "Clock")


def fail(message):
    print(f"idle_power: FAIL {message}")
    sys.exit(1)


def window_power(args, window, activity, out):
    reader = "read_saif" if activity.suffix.lower() == ".saif" else "read_vcd"
    report = out / f"{window}.json"
    report.unlink(missing_ok=True)
    script = [f"read_liberty {lib}" for lib in args.lib]
    script += [f"read_verilog {args.netlist}", f"link_design {args.top}"]
    script += [f"read_sdc {sdc}" for sdc in args.sdc]
    if args.spef:
        script.append(f"read_spef {args.spef}")
    if args.clk_period_ns:
        script += ["set clocks [get_clocks -quiet clk]",
                   'if {[llength $clocks] == 1} { puts "CLOCK clk [get_property $clocks period]" }']
    instances = out / f"{window}_instances.tsv"
    instances.unlink(missing_ok=True)
    script += [f"{reader} -scope {args.scope} {activity}",
               "report_activity_annotation",
               f"report_power -format json > {report}",
               f"set table [open {instances} w]",
               'puts $table "instance\\tcell\\tinternal_w\\tswitching_w\\tleakage_w\\ttotal_w"',
               "foreach inst [get_cells -hierarchical *] {",
               "  set power [sta::instance_power $inst [sta::cmd_scene]]",
               '  puts $table "[get_full_name $inst]\\t[get_property $inst ref_name]\\t[join $power \\t]"',
               "}",
               "close $table"]
    (out / f"{window}.tcl").write_text("\n".join(script) + "\n")

    try:
        result = subprocess.run(["sta", "-no_init", "-exit", str(out / f"{window}.tcl")],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{window}: the timer ran past {args.timeout:.0f} s")
    except OSError as error:
        fail(f"{window}: the timer did not start: {error}")
    (out / f"{window}.log").write_text(result.stdout)
    if result.returncode != 0 or re.search(r"^Error", result.stdout, re.M):
        print("\n".join(result.stdout.splitlines()[-10:]))
        fail(f"{window}: timer exit code {result.returncode}, log in {out / (window + '.log')}")

    if args.clk_period_ns:
        clock = re.search(r"^CLOCK clk ([\d.]+)\s*$", result.stdout, re.M)
        if clock is None:
            fail(f"{window}: the constraints define no clock clk, log in {out / (window + '.log')}")
        if abs(float(clock.group(1)) - args.clk_period_ns) > 0.0005:
            fail(f"{window}: the constraints give clk {float(clock.group(1)):g} ns, "
                 f"the activity was simulated at {args.clk_period_ns:g} ns")
        print(f"idle_power: {window}: clk {float(clock.group(1)):g} ns in the constraints")

    counts = {word: int(number) for word, number in
              re.findall(r"^(vcd|saif|unannotated|user|constant|clock|input|default)\s+(\d+)\s*$",
                         result.stdout, re.M)}
    if "unannotated" not in counts or sum(counts.values()) == 0:
        fail(f"{window}: no activity annotation report, log in {out / (window + '.log')}")
    annotated = 100.0 * counts.get(reader[5:], 0) / sum(counts.values())

    try:
        groups = json.loads(report.read_text())
        power = sum(groups[group]["total"] for group in GROUPS)
        excluded = groups["Macro"]["total"] + groups["Pad"]["total"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{window}: unread power report {report}: {error}")
    parts = ", ".join(f"{group.lower()} {groups[group]['total'] * 1e3:.3f}" for group in GROUPS)
    print(f"idle_power: {window}: standard cells {power * 1e3:.3f} mW ({parts}), "
          f"macros and pads {excluded * 1e3:.3f} mW left out, {annotated:.1f}% of pins annotated")
    if annotated < ANNOTATED_PCT:
        fail(f"{window}: {activity.name} annotates {annotated:.1f}% of the pins, below {ANNOTATED_PCT:g}%")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--full", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--idle-bound-mw", type=float)
    parser.add_argument("--period")
    parser.add_argument("--top", default="cinnabar")
    parser.add_argument("--scope", default="cinnabar_tb/dut")
    parser.add_argument("--clk-period-ns", type=float)
    parser.add_argument("--out", default=str(ROOT / "build/own/idle_power"))
    parser.add_argument("--timeout", type=float, default=1800.0)
    args = parser.parse_args()

    optional = [name for name in (args.spef, args.period) if name]
    for name in [args.netlist, args.idle, args.full, *args.sdc, *args.lib] + optional:
        if not Path(name).is_file():
            fail(f"missing file {name}")
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if args.spef:
        print(f"idle_power: {args.netlist} with parasitics from {args.spef}")
    else:
        print(f"idle_power: {args.netlist} without SPEF, so wires add no load and the figures are "
              "a pre-layout estimate")

    idle = window_power(args, "idle", Path(args.idle).resolve(), out)
    full = window_power(args, "full", Path(args.full).resolve(), out)
    if full <= 0.0:
        fail("full-load power is zero")
    if args.period:
        period = window_power(args, "period", Path(args.period).resolve(), out)
        print(f"idle_power: period window {period * 1e3:.3f} mW against the full-load window's {full * 1e3:.3f} mW")
    share = 100.0 * idle / full
    print(f"idle_power: idle {idle * 1e3:.3f} mW is {share:.1f}% of full load {full * 1e3:.3f} mW "
          f"(at most {LIMIT_PCT:g}%)")
    if share > LIMIT_PCT:
        fail(f"idle at {share:.1f}% of full load")
    if args.idle_bound_mw is not None:
        print(f"idle_power: idle {idle * 1e3:.3f} mW against a bound of {args.idle_bound_mw:g} mW")
        if idle * 1e3 > args.idle_bound_mw:
            fail(f"idle at {idle * 1e3:.3f} mW, over {args.idle_bound_mw:g} mW")
    print("idle_power: PASS")


if __name__ == "__main__":
    main()
