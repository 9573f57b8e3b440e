#!/usr/bin/env python3
"""Worst slack per mode and corner, and per path group, from a sign-off run.

usage: slack_groups.py RUN [RUN ...] [--label NAME ...]

A RUN is a sign-off run folder, whose RUN/timing/MODE/CORNER/sta.tsv it
reads as the sign-off command leaves it (one 'slack' line per endpoint:
side, check, value, endpoint pin, start pin), or a stage's file of endpoint
slacks in the same lines, which the flow writes for func at the slow corner
(flow/g130/endpoint_slack.tcl) and which fills that mode and corner alone
and prints two tables: the worst setup, hold, recovery and removal slack of
each mode and corner, and the worst setup slack of each group of paths at
the slow corner in func, with its endpoint. Several runs print side by side.
Exits 1 if a run has no timing folder, a mode or corner lacks its file, or a
slack line cannot be read.
"""

import argparse
import fnmatch
import sys
from pathlib import Path

MODES = ["func", "shift", "mbist", "bscan"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CHECKS = [("max", "setup"), ("min", "hold"), ("max", "recovery"), ("min", "removal")]

# groups of func paths at the slow corner: first match wins, on the start
# pin (s:) or the endpoint pin (e:)
GROUPS = [
    ("staging read (512x32)", "s:u_core/u_sample_in/u_stage_*/u_macro/*"),
    ("replica read (512x64)", "s:u_core/u_engine/u_replica/u_macro/*"),
    ("line-memory read (512x64)", "s:u_core/u_resampler/u_line_*/u_macro/*"),
    ("twiddle read (256x32)", "s:u_core/u_engine/u_twiddle/u_macro/*"),
    ("bank read (256x32)", "s:u_core/u_engine/u_bank?/u_macro/*"),
    ("gain read (256x16)", "s:u_core/u_magnitude/u_tvg/u_macro/*"),
    ("into the SRAMs", "e:*/u_macro/*"),
    ("multipliers", "e:u_core/u_engine/u_butterfly/*multiplier*"),
    ("butterfly add and saturation", "e:u_core/u_engine/u_butterfly/*"),
    ("read crossbar", "e:u_core/u_engine/u_read_crossbar/*"),
    ("bank ports and write crossbar", "e:u_core/u_engine/u_bank_ports/*"),
    ("engine sequencer and addresses", "e:u_core/u_engine/*"),
    ("block timers", "e:u_core/u_regs/g_side*timer*"),
    ("registers and host", "e:u_core/u_regs/*"),
    ("tracker (altitude loop)", "e:u_core/u_tracker/*"),
    ("resampler", "e:u_core/u_resampler/*"),
    ("magnitude", "e:u_core/u_magnitude/*"),
    ("sample input", "e:u_core/u_sample_in/*"),
    ("line output", "e:u_core/u_line_out/*"),
    ("everything else", "e:*"),
]


def fail(message):
    print(f"slack_groups: FAIL {message}")
    sys.exit(1)


def read_run(run):
    if Path(run).is_file():
        return {("func", "slow_1p08V_125C"): read_slacks(Path(run))}
    timing = Path(run) / "timing"
    if not timing.is_dir():
        fail(f"no timing folder in {run}")
    found = {}
    for mode in MODES:
        for corner in CORNERS:
            path = timing / mode / corner / "sta.tsv"
            if not path.is_file():
                fail(f"missing file {path}")
            found[(mode, corner)] = read_slacks(path)
    return found


def read_slacks(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            fail(f"unparsed line {path}:{number}")
        side, check, _, value, end, start = fields[1:]
        try:
            rows.append((side, check, float(value), end, start))
        except ValueError:
            fail(f"unparsed slack {path}:{number}")
    if not rows:
        fail(f"no slack lines in {path}")
    return rows


def worst(rows, side, check):
    values = [row[2] for row in rows if row[0] == side and row[1] == check]
    return min(values) if values else None


def group_of(end, start):
    for name, pattern in GROUPS:
        kind, glob = pattern.split(":", 1)
        if fnmatch.fnmatchcase(start if kind == "s" else end, glob):
            return name
    return "everything else"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--label", action="append", default=[])
    args = parser.parse_args()
    labels = args.label + args.runs[len(args.label):]
    runs = [read_run(run) for run in args.runs]

    width = max(14, *(len(label) for label in labels))
    print("worst slack per mode and corner, ns")
    print(f"{'mode':6} {'corner':16} {'check':9} " + " ".join(f"{label:>{width}}" for label in labels))
    for mode in MODES:
        for corner in CORNERS:
            for side, check in CHECKS:
                values = [worst(run[(mode, corner)], side, check) if (mode, corner) in run else None
                          for run in runs]
                if all(value is None for value in values):
                    continue
                cells = ["-" if value is None else f"{value:+.3f}" for value in values]
                print(f"{mode:6} {corner:16} {check:9} " + " ".join(f"{cell:>{width}}" for cell in cells))

    print()
    print("worst setup slack per path group, func at slow_1p08V_125C, ns")
    tables = []
    for run in runs:
        table = {}
        for side, check, value, end, start in run[("func", "slow_1p08V_125C")]:
            if side != "max" or check != "setup":
                continue
            name = group_of(end, start)
            if name not in table or value < table[name][0]:
                table[name] = (value, end)
        tables.append(table)
    for name, _ in GROUPS:
        cells = []
        for table in tables:
            cells.append(f"{table[name][0]:+.3f}" if name in table else "-")
        ends = [table[name][1] for table in tables if name in table]
        print(f"{name:31} " + " ".join(f"{cell:>{width}}" for cell in cells) + (f"  {ends[0]}" if ends else ""))


if __name__ == "__main__":
    main()
