#!/usr/bin/env python3
"""Scan shift simulation of a netlist.

usage: scan_shift.py NETLIST [--top cinnabar] [--out DIR] [--timeout S]

Holds test_mode and scan_en at 1, rst_n high and spi_cs_n low, runs clk at
40 ns and shifts a random pattern into scan_in[3:0] for twice the number of
scan flops plus 64 cycles. Each chain's length is the delay at which
scan_out[k] repeats scan_in[k] from then to the end. A chain with no such
delay is broken. The chains must hold every scan flop of the netlist except
the spare ones (named spare_*), and be balanced within one flop. The
simulator command comes from the environment variable SIM_RUN (set in
tools/sim.mk).
"""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAMS = ["512x32", "256x32", "512x64", "256x16"]
CHAINS = 4
SCAN_FLOP = re.compile(r"^\s*sg13g2_sdf\w+\s+\\?(\S+)", re.M)
HELD = {"rst_n": 1, "test_mode": 1, "scan_en": 1, "spi_cs_n": 0, "trst_n": 0, "tms": 1}


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def top_ports(text, top):
    match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if match is None:
        fail(f"no module {top} in the netlist")
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?([^;]*);",
                                              match.group(1)):
        for name in names.replace(",", " ").split():
            ports[name.strip("\\")] = (direction, width)
    return match.group(1), ports


def bench(top, ports, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name, (direction, width) in ports.items():
        if direction == "input" and name not in ("clk", "scan_in"):
            lines.append(f"  logic {width} {name} = '{HELD.get(name, 0)};")
        elif direction != "input":
            lines.append(f"  wire {width} {name};")
        connections.append(f".{name}({name})")
    lines += ["  logic clk = 1'b0;",
              "  logic [3:0] scan_in = '0;",
              f"  logic [3:0] pattern [{cycles}];",
              f"  {top} dut ({', '.join(connections)});",
              "  always #20 clk = ~clk;",
              "  initial begin",
              '    $readmemb("pattern.txt", pattern);',
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      @(negedge clk);",
              "      scan_in = pattern[cycle];",
              "      #10 $display(\"SHIFT %0d %b\", cycle, scan_out);",
              "    end",
              '    $display("SHIFT DONE");',
              "    $finish;",
              "  end",
              "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="cinnabar")
    parser.add_argument("--out", default=str(ROOT / "build/own/scan_shift"))
    parser.add_argument("--timeout", type=float, default=1800.0)
    args = parser.parse_args()

    command = os.environ.get("SIM_RUN")
    if not command or "{top}" not in command or "{files}" not in command:
        fail("SIM_RUN is not set, or lacks {top} and {files} (see tools/sim.mk)")
    netlist = Path(args.netlist).resolve()
    if not netlist.is_file():
        fail(f"missing netlist {netlist}")
    text = netlist.read_text(errors="replace")
    _, ports = top_ports(text, args.top)
    for name in ("clk", "scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in ports:
            fail(f"{args.top} has no port {name}")
    # spare flops are tied off and stay out of the chains
    flops = len([name for name in SCAN_FLOP.findall(text) if not name.startswith("spare_")])
    if flops == 0:
        fail("no scan flops (sg13g2_sdf*) in the netlist")

    # pattern long enough to see through the longest possible chain twice
    cycles = 2 * flops + 64
    generator = random.Random(1)
    pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "pattern.txt").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    (out / "scan_shift_tb.sv").write_text(bench(args.top, ports, cycles))
    files = ["+define+FUNCTIONAL",
             KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
             *[KIT / f"sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in SRAMS],
             KIT / "sg13g2_io/verilog/sg13g2_io.v",
             KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
             KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
             netlist, out / "scan_shift_tb.sv"]
    (out / "files.f").write_text("".join(f"{name}\n" for name in files))

    words = shlex.split(command.replace("{top}", "scan_shift_tb").replace("{files}", str(out / "files.f")))
    print(f"scan_shift: {netlist.name}, {flops} scan flops, {cycles} shift cycles at 40 ns")
    try:
        result = subprocess.run(words, cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout:.0f} s")
    except OSError as error:
        fail(f"simulator did not start: {error}")
    (out / "sim.log").write_text(result.stdout)
    if result.returncode != 0:
        print("\n".join(result.stdout.splitlines()[-15:]))
        fail(f"simulator exit code {result.returncode}, log in {out / 'sim.log'}")

    observed = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "SHIFT":
            observed[int(words[1])] = words[2][::-1].lower()
    if "SHIFT DONE" not in result.stdout or sorted(observed) != list(range(cycles)):
        fail(f"the simulation did not report every cycle, log in {out / 'sim.log'}")

    # each chain's delay: out[t] equals in[t - length] for every later cycle
    lengths = {}
    for chain in range(CHAINS):
        seen = [observed[cycle][chain] for cycle in range(cycles)]
        for length in range(1, flops + 1):
            for inverted in (0, 1):
                sent = [str(row[chain] ^ inverted) for row in pattern]
                if all(seen[cycle] == sent[cycle - length] for cycle in range(length, cycles)):
                    lengths[chain] = length
                    break
            if chain in lengths:
                break
        if chain in lengths:
            print(f"scan_shift: chain {chain}: {lengths[chain]} flops, scan_out[{chain}] repeats "
                  f"{'the inverse of ' if inverted else ''}scan_in[{chain}]")
        else:
            unknown = seen[flops:].count("x") + seen[flops:].count("z")
            print(f"scan_shift: chain {chain}: broken, no delay up to {flops} cycles repeats scan_in[{chain}] "
                  f"({unknown} unknown bits in the last {cycles - flops} cycles)")

    faults = []
    if len(lengths) < CHAINS:
        faults.append(f"{CHAINS - len(lengths)} broken chains")
    elif max(lengths.values()) - min(lengths.values()) > 1:
        faults.append(f"chains differ by {max(lengths.values()) - min(lengths.values())} flops")
    if len(lengths) == CHAINS and sum(lengths.values()) != flops:
        faults.append(f"chains hold {sum(lengths.values())} of {flops} scan flops")
    if faults:
        fail(", ".join(faults))
    print(f"scan_shift: PASS, {CHAINS} chains of {min(lengths.values())} to {max(lengths.values())} flops")


if __name__ == "__main__":
    main()
