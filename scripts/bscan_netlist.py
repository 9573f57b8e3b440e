#!/usr/bin/env python3
"""Boundary-scan simulation of a netlist against its BSDL.

usage: bscan_netlist.py NETLIST --bsdl FILE [--top cinnabar] [--out DIR]
                        [--sdf FILE --delays min|max] [--period-ns NS] [--timeout S]

Every expectation is taken from the BSDL. The simulator command comes from
SIM_RUN, or SIM_SDF_RUN with --sdf (both set in tools/sim.mk).
"""

import argparse
import csv
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bsdl import BsdlError, read_bsdl  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAMS = ["512x32", "256x32", "512x64", "256x16"]
CLOCK_PERIOD_NS = 8.474
STANDARD_LENGTHS = {"BYPASS": 1, "DEVICE_ID": 32}
LENGTH_MARGIN = 16
RECORD = re.compile(r"^BSCAN (IR|DR|PADS) (\S+) ([01xzXZ]+)$")
SCOPE = "bscan_netlist_tb.dut"
DIRECTIONS = {"in": "input", "out": "output", "inout": "inout", "buffer": "output"}


def fail(message):
    print(f"bscan_netlist: FAIL {message}")
    sys.exit(1)


def top_ports(text, top):
    match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if match is None:
        fail(f"no module {top} in the netlist")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);", match.group(1), re.M):
        for name in names.replace(",", " ").split():
            bits = [None] if not high else list(range(min(int(high), int(low)), max(int(high), int(low)) + 1))
            ports[name.strip("\\")] = {"direction": direction, "bits": bits}
    return ports


def pin_text(pin):
    name, bit = pin
    return name if bit is None else f"{name}[{bit}]"


def literal(bits):
    """A list of bits, bit 0 first, as a SystemVerilog literal."""
    return f"{len(bits)}'b" + "".join(str(bit) for bit in reversed(bits))


class Bench:
    def __init__(self, bsdl, ports, clock, reset, running, idle, tck_half, clock_period):
        self.bsdl = bsdl
        self.tck_half = tck_half
        self.clock_period = clock_period
        self.length = bsdl["boundary_length"]
        self.cells = bsdl["cells"]
        tap = set(bsdl["tap"].values())
        self.inputs = [(name, bit) for name, port in ports.items() if port["direction"] == "input"
                       and name not in tap for bit in port["bits"]]
        self.outputs = [(name, bit) for name, port in ports.items() if port["direction"] == "output"
                        and name not in tap for bit in port["bits"]]
        self.input_cell = {cell["port"]: cell["cell"] for cell in self.cells if cell["function"] == "input"}
        self.output_cell = {cell["port"]: cell for cell in self.cells if cell["function"] in ("output2", "output3")}
        missing = [pin_text(pin) for pin in self.inputs if pin not in self.input_cell]
        missing += [pin_text(pin) for pin in self.outputs if pin not in self.output_cell]
        if missing:
            fail(f"pads without a boundary cell in the BSDL: {', '.join(missing)}")
        for pin in (clock, reset):
            if pin not in self.inputs:
                fail(f"{pin_text(pin)} is no input pad with a boundary cell")
        if running not in self.outputs:
            fail(f"{pin_text(running)} is no output pad")
        self.clock = clock
        self.reset = reset
        self.running = running
        self.idle = idle
        self.lines = []
        self.checks = []

    # pattern of every cell to pad values
    def driven(self, pattern):
        return [pattern[self.input_cell[pin]] for pin in self.inputs]

    def pads(self, pattern):
        values = []
        for pin in self.outputs:
            cell = self.output_cell[pin]
            if cell["function"] == "output3" and pattern[cell["control"]] == cell["disable"]:
                values.append("z")
            else:
                values.append(str(pattern[cell["cell"]]))
        return values

    def enabled(self, value):
        """Every cell at value, control cells enabling their pads."""
        pattern = [value] * self.length
        for cell in self.cells:
            if cell["function"] == "control":
                pattern[cell["cell"]] = 1 - next(other["disable"] for other in self.cells
                                                 if other.get("control") == cell["cell"])
        return pattern

    # bench statements, each record with its check
    def drive(self, values, running):
        self.lines.append(f"    drive = {literal(values)};")
        self.lines.append(f"    clock_run = 1'b{int(running)};")
        self.lines.append(f'    $display("BSCAN CLOCK {int(running)} %0.0f", $realtime * 1000.0);')

    def idle_values(self, reset):
        values = [self.idle.get(pin, 0) for pin in self.inputs]
        values[self.inputs.index(self.reset)] = reset
        return values

    def trst(self):
        """A trst_n pulse of one TCK period, released a quarter period away from both edges."""
        self.lines.append(f"    @(posedge {self.bsdl['tap']['tck']});")
        self.lines.append(f"    #{self.tck_half / 2:g};")
        self.lines.append(f"    u_jtag.pulse_trst({2 * self.tck_half:.1f});")

    def wait(self, nanoseconds):
        self.lines.append(f"    #{nanoseconds};")

    def ir(self, label, code, check):
        bits = [int(bit) for bit in reversed(code)]
        self.lines.append(f'    ir("{label}", {literal(bits)});')
        self.checks.append(("IR", label, check))

    def dr(self, label, data, check):
        self.lines.append(f'    dr("{label}", {literal(data)}, {len(data)});')
        self.checks.append(("DR", label, check))

    def look(self, label, check):
        self.lines.append(f'    look("{label}");')
        self.checks.append(("PADS", label, check))

    def text(self, top, ports, ir_length):
        declarations = []
        assigns = []
        connections = []
        for name, port in ports.items():
            width = "" if port["bits"] == [None] else f"[{max(port['bits'])}:{min(port['bits'])}] "
            declarations.append(f"  wire {width}{name};")
            connections.append(f".{name}({name})")
        for index, pin in enumerate(self.inputs):
            source = f"drive[{index}]"
            if pin == self.clock:
                source = f"clock_run ? clock : {source}"
            assigns.append(f"  assign {pin_text(pin)} = {source};")
        for index, pin in enumerate(self.outputs):
            assigns.append(f"  assign seen[{index}] = {pin_text(pin)};")
        tap = self.bsdl["tap"]
        lines = [
            "`timescale 1ns/1ps",
            "module bscan_netlist_tb;",
            f"  localparam real CLOCK_HALF = {self.clock_period / 2:.4f};",
            f"  logic [{len(self.inputs) - 1}:0] drive = '0;",
            "  logic clock_run = 1'b0;",
            "  logic clock = 1'b0;",
            f"  wire [{len(self.outputs) - 1}:0] seen;",
            "  wire tdo_probe;",
            *declarations,
            *assigns,
            # a weak driver tells a driven tdo from a released one
            f"  assign (weak0, weak1) {tap['tdo']} = tdo_probe;",
            f"  {top} dut ({', '.join(connections)});",
            f"  jtag_master u_jtag (.tck({tap['tck']}), .tms({tap['tms']}), "
            f".tdi({tap['tdi']}), .trst_n({tap['trst_n']}), .tdo({tap['tdo']}), .tdo_probe(tdo_probe));",
            "  always #(CLOCK_HALF) clock = ~clock;",
            "",
            "  task automatic ir(input string label, input logic [127:0] code);",
            "    logic [127:0] captured;",
            f"    u_jtag.shift_paused(1'b1, code, {ir_length}, -1, captured);",
            f'    $display("BSCAN IR %s %b", label, captured[{ir_length - 1}:0]);',
            "    #40;",
            "  endtask",
            "",
            "  task automatic dr(input string label, input logic [127:0] data, input int length);",
            "    logic [127:0] captured;",
            "    string bits = \"\";",
            "    u_jtag.shift_dr(data, length, captured);",
            "    for (int i = length - 1; i >= 0; i--)",
            '      bits = {bits, $sformatf("%b", captured[i])};',
            '    $display("BSCAN DR %s %s", label, bits);',
            "    #40;",
            "  endtask",
            "",
            "  task automatic look(input string label);",
            '    $display("BSCAN PADS %s %b", label, seen);',
            "  endtask",
            "",
            "  initial begin",
            *self.lines,
            '    $display("BSCAN JTAG %0d", u_jtag.errors);',
            '    $display("BSCAN DONE");',
            "    $finish;",
            "  end",
            "endmodule",
        ]
        return "\n".join(lines) + "\n"


def program(bench, bsdl, seed):
    generator = random.Random(seed)
    length = bench.length
    idcode = [int(bit) for bit in reversed(bsdl["idcode"])]
    capture = [int(bit) for bit in reversed(bsdl["ir_capture"])]
    cells = bsdl["cells"]
    inputs = [cell["cell"] for cell in cells if cell["function"] == "input"]
    observed = {}

    def expect_bits(expected, name):
        def check(seen):
            if len(seen) != len(expected):
                return f"{len(seen)} bits, {len(expected)} expected"
            wrong = [index for index, bit in enumerate(expected) if bit is not None and seen[index] != str(bit)]
            if wrong:
                shown = ", ".join(f"{name(index)} {seen[index]} not {expected[index]}" for index in wrong[:6])
                return f"{len(wrong)} bits wrong: {shown}"
            return None
        return check

    def boundary_capture(pattern):
        expected = [None] * length
        for cell in inputs:
            expected[cell] = pattern[cell]
        return expected

    def cell_name(index):
        cell = cells[index] if index < length else None
        if cell is None:
            return f"bit {index}"
        return f"cell {index} ({pin_text(cell['port']) if 'port' in cell else 'control'})"

    def pads_equal(expected, skip=None):
        def check(seen):
            if len(seen) != len(expected):
                return f"{len(seen)} pads, {len(expected)} expected"
            wrong = [index for index, value in enumerate(expected) if seen[index] != value and index != skip]
            if wrong:
                shown = ", ".join(f"{pin_text(bench.outputs[index])} {seen[index]} not {expected[index]}"
                                  for index in wrong[:6])
                return f"{len(wrong)} pads wrong: {shown}"
            return None
        return check

    # TAP reset with the core in reset
    bench.drive(bench.idle_values(0), True)
    bench.trst()
    bench.lines.append('    $display("BSCAN TAP_RESET %0.0f", $realtime * 1000.0);')
    bench.wait(300)
    bench.drive(bench.idle_values(0), False)
    data = [generator.randint(0, 1) for _ in range(32 + LENGTH_MARGIN)]
    bench.dr("idcode_after_trst", data, expect_bits(idcode + data[:LENGTH_MARGIN], lambda index: f"bit {index}"))

    # every opcode: IR capture and the length of its register
    lengths = {}
    for instruction, codes in sorted(bsdl["opcodes"].items()):
        if instruction not in bsdl["registers"]:
            fail(f"instruction {instruction} has no register in REGISTER_ACCESS")
        register, size = bsdl["registers"][instruction]
        size = size or STANDARD_LENGTHS.get(register) or (length if register == "BOUNDARY" else None)
        if size is None:
            fail(f"register {register} has no length")
        lengths[instruction] = size
    for code in sorted({code for codes in bsdl["opcodes"].values() for code in codes}):
        names = sorted(name for name, codes in bsdl["opcodes"].items() if code in codes)
        size = lengths[names[0]]
        if any(lengths[name] != size for name in names):
            fail(f"opcode {code} selects registers of different lengths")
        bench.ir(f"ir_{code}", code, expect_bits(capture, lambda index: f"IR bit {index}"))
        data = [generator.randint(0, 1) for _ in range(size + LENGTH_MARGIN)]
        expected = [None] * size + data[:LENGTH_MARGIN]
        register = bsdl["registers"][names[0]][0]
        if register == "BYPASS":
            expected[0] = 0
        elif register == "DEVICE_ID":
            expected[:32] = idcode
        elif register == "BOUNDARY":
            expected[:size] = boundary_capture([None] * length)
        bench.dr(f"length_{code}", data, expect_bits(expected, lambda index: f"bit {index}"))
    sample = bsdl["opcodes"]["SAMPLE"][0]
    extest = bsdl["opcodes"]["EXTEST"][0]

    # SAMPLE: input pads captured
    bench.ir("sample", sample, expect_bits(capture, lambda index: f"IR bit {index}"))
    alternating = [cell % 2 for cell in range(length)]
    for name, pattern in (("zeros", [0] * length), ("ones", [1] * length), ("odd", alternating),
                          ("even", [1 - bit for bit in alternating])):
        bench.drive(bench.driven(pattern), False)
        bench.wait(100)
        bench.dr(f"sample_{name}", pattern, expect_bits(boundary_capture(pattern), cell_name))

    # core in reset, its values captured; PRELOAD leaves the pads at the core
    ones = bench.enabled(1)
    bench.drive(bench.idle_values(0), True)
    bench.wait(300)

    def core_values(seen):
        values = [int(bit) if bit in "01" else None for bit in seen[:length]]
        unknown = [cell_name(cell["cell"]) for cell in cells if cell["function"] != "input"
                   and values[cell["cell"]] is None]
        if unknown:
            return f"core values unknown in reset: {', '.join(unknown)}"
        observed["core"] = values
        return None
    bench.dr("core_in_reset", ones, core_values)

    def at_core(skip=None):
        def check(seen):
            if "core" not in observed:
                return "no core values captured"
            expected = bench.pads(observed["core"])
            same = [pin_text(pin) for pin, core, test in zip(bench.outputs, expected, bench.pads(ones))
                    if core == test]
            if same:
                return f"the core drives the test value on {', '.join(same)}, so the return is not seen"
            return pads_equal(expected, skip)(seen)
        return check
    bench.wait(60)
    bench.look("preload_at_core", at_core())
    bench.ir("extest", extest, expect_bits(capture, lambda index: f"IR bit {index}"))
    bench.look("preload_driven", pads_equal(bench.pads(ones)))

    # EXTEST over every cell
    patterns = []
    for cell in range(length):
        patterns.append((f"walk1_{cell}", [int(index == cell) for index in range(length)]))
    for cell in range(length):
        patterns.append((f"walk0_{cell}", [int(index != cell) for index in range(length)]))
    patterns += [("zeros", [0] * length), ("ones", ones)]
    for name, pattern in patterns:
        bench.drive(bench.driven(pattern), False)
        bench.wait(100)
        bench.dr(f"extest_{name}", pattern, expect_bits(boundary_capture(pattern), cell_name))
        bench.wait(60)
        bench.look(f"extest_{name}", pads_equal(bench.pads(pattern)))

    # back to the core after leaving EXTEST, with the core in reset
    bench.drive(bench.idle_values(0), True)
    bench.wait(300)
    bench.look("extest_held_in_reset", pads_equal(bench.pads(ones)))
    bench.ir("leave_extest", sample, expect_bits(capture, lambda index: f"IR bit {index}"))
    bench.look("left_extest", at_core())

    def same_core(seen):
        if "core" not in observed:
            return "no core values captured"
        changed = [cell_name(cell["cell"]) for cell in cells if cell["function"] != "input"
                   and seen[cell["cell"]] != str(observed["core"][cell["cell"]])]
        return f"core values changed in reset: {', '.join(changed)}" if changed else None
    bench.dr("core_again", ones, same_core)

    # EXTEST holds the pads while the core runs, and trst_n gives them back
    bench.ir("extest_again", extest, expect_bits(capture, lambda index: f"IR bit {index}"))
    bench.look("extest_again", pads_equal(bench.pads(ones)))
    bench.lines.append("    @(posedge clock);")
    bench.lines.append("    #(CLOCK_HALF);")
    bench.drive(bench.idle_values(1), True)
    bench.wait(2000)
    for sample_index in range(8):
        bench.wait(5)
        bench.look(f"extest_running_{sample_index}", pads_equal(bench.pads(ones)))
    bench.trst()
    bench.wait(100)
    running = []
    for sample_index in range(16):
        bench.wait(5)
        label = f"after_trst_{sample_index}"
        running.append(label)
        bench.look(label, at_core(bench.outputs.index(bench.running)))
    data = [generator.randint(0, 1) for _ in range(32 + LENGTH_MARGIN)]
    bench.dr("idcode_after_second_trst", data, expect_bits(idcode + data[:LENGTH_MARGIN], lambda index: f"bit {index}"))
    return patterns, running


def coverage(bench, bsdl, patterns):
    """Faults that the EXTEST patterns tell apart, at the pads."""
    pins = bench.inputs + bench.outputs
    values = {pin: [] for pin in pins}
    for _, pattern in patterns:
        for pin, value in zip(bench.inputs, bench.driven(pattern)):
            values[pin].append(str(value))
        for pin, value in zip(bench.outputs, bench.pads(pattern)):
            values[pin].append(value)
    faults = []
    stuck = [pin_text(pin) for pin in pins if "0" not in values[pin] or "1" not in values[pin]]
    if stuck:
        faults.append(f"never at both values: {', '.join(stuck)}")
    alike = 0
    for first in range(len(pins)):
        for second in range(first + 1, len(pins)):
            pair = zip(values[pins[first]], values[pins[second]])
            if not any(a in "01" and b in "01" and a != b for a, b in pair):
                alike += 1
    if alike:
        faults.append(f"{alike} pad pairs never differ")

    # neighbours along the ring, by pad number
    tap = set(bsdl["tap"].values())
    kind = {}
    for pin, position in bsdl["pins"].items():
        kind[position] = "cell" if pin in values else "tap" if pin[0] in tap else "supply"
    last = max(kind)
    neighbours = 0
    tap_pairs = 0
    for position in range(1, last + 1):
        following = position % last + 1
        pair = (kind.get(position), kind.get(following))
        if pair == ("cell", "cell"):
            first = values[next(pin for pin in pins if bsdl["pins"][pin] == position)]
            second = values[next(pin for pin in pins if bsdl["pins"][pin] == following)]
            seen = {(a, b) for a, b in zip(first, second) if a in "01" and b in "01"}
            if not {("0", "1"), ("1", "0")} <= seen:
                faults.append(f"pads {position} and {following} are never at 01 and 10")
            neighbours += 1
        elif "tap" in pair and "supply" not in pair and None not in pair:
            tap_pairs += 1
    return faults, len(pins), len(pins) * (len(pins) - 1) // 2, neighbours, tap_pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--bsdl", required=True)
    parser.add_argument("--top", default="cinnabar")
    parser.add_argument("--out", default=str(ROOT / "build/bscan/netlist"))
    parser.add_argument("--sdf")
    parser.add_argument("--delays", choices=("min", "typ", "max"), default="max")
    parser.add_argument("--scan-logic", default="u_tap/,u_bsr/",
                        help="instance prefixes of the TAP and the boundary register")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--running", default="line_clk", help="output that toggles once the core runs")
    parser.add_argument("--idle", default="spi_cs_n=1", help="input values other than 0 while the core runs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period-ns", type=float, default=CLOCK_PERIOD_NS, help="clk period while the core runs")
    parser.add_argument("--timeout", type=float, default=3600.0)
    args = parser.parse_args()

    variable = "SIM_SDF_RUN" if args.sdf else "SIM_RUN"
    command = os.environ.get(variable)
    fields = ["{top}", "{files}"] + (["{sdf}", "{scope}", "{delays}", "{checks}"] if args.sdf else [])
    if not command or any(field not in command for field in fields):
        fail(f"{variable} is not set, or lacks {' '.join(fields)} (see tools/sim.mk)")
    try:
        bsdl = read_bsdl(args.bsdl)
    except BsdlError as error:
        fail(str(error))
    netlist = Path(args.netlist).resolve()
    if not netlist.is_file():
        fail(f"missing netlist {netlist}")
    if args.sdf and not Path(args.sdf).is_file():
        fail(f"missing SDF {args.sdf}")
    ports = top_ports(netlist.read_text(errors="replace"), args.top)

    # the netlist's ports against the BSDL's
    signal_ports = {name: port for name, port in bsdl["ports"].items() if port["direction"] != "linkage"}
    if set(signal_ports) != set(ports):
        fail(f"ports differ: BSDL alone {sorted(set(signal_ports) - set(ports))}, "
             f"netlist alone {sorted(set(ports) - set(signal_ports))}")
    for name, port in ports.items():
        expected = DIRECTIONS[signal_ports[name]["direction"]]
        if port["direction"] != expected or len(port["bits"]) != len(signal_ports[name]["bits"]):
            fail(f"port {name} differs between the netlist and the BSDL")

    def pin(text):
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", text)
        if match is None:
            fail(f"unread pin name {text}")
        return (match.group(1), int(match.group(2)) if match.group(2) else None)
    idle = {pin(item.split("=")[0]): int(item.split("=")[1]) for item in args.idle.split(",") if item}
    master = (ROOT / "tb/jtag_master.sv").read_text() if (ROOT / "tb/jtag_master.sv").is_file() else ""
    match = re.search(r"localparam\s+realtime\s+HALF\s*=\s*([\d.]+)\s*;", master)
    if match is None:
        fail("no TCK half period in tb/jtag_master.sv")
    tck_hz = 0.5e9 / float(match.group(1))
    if tck_hz > bsdl["tck_hz"] * 1.0001:
        fail(f"the bench runs TCK at {tck_hz / 1e6:g} MHz, above the BSDL's {bsdl['tck_hz'] / 1e6:g} MHz")
    if args.period_ns <= 0.0:
        fail(f"clk period {args.period_ns:g} ns")
    bench = Bench(bsdl, ports, pin(args.clock), pin(args.reset), pin(args.running), idle, float(match.group(1)),
                  args.period_ns)
    patterns, running = program(bench, bsdl, args.seed)

    faults, pads, pairs, neighbours, tap_pairs = coverage(bench, bsdl, patterns)
    if faults:
        fail("the EXTEST patterns miss faults: " + "; ".join(faults))
    print(f"bscan_netlist: {bsdl['entity']}, {bench.length} cells, {len(patterns)} EXTEST patterns: "
          f"{pads} pads each at 0 and 1, all {pairs} pad pairs told apart, {neighbours} neighbouring pairs "
          f"at 01 and 10 ({tap_pairs} more pairs of TAP pads need the TAP itself)")

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "bscan_netlist_tb.sv").write_text(bench.text(args.top, ports, bsdl["ir_length"]))
    files = ["+define+FUNCTIONAL",
             KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
             *[KIT / f"sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in SRAMS],
             KIT / "sg13g2_io/verilog/sg13g2_io.v",
             KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
             KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
             netlist, ROOT / "tb/jtag_master.sv", out / "bscan_netlist_tb.sv"]
    for name in files[1:]:
        if not Path(name).is_file():
            fail(f"missing file {name}")
    (out / "files.f").write_text("".join(f"{name}\n" for name in files))

    command = command.replace("{top}", "bscan_netlist_tb").replace("{files}", str(out / "files.f"))
    checks = out / "checks.tsv"
    if args.sdf:
        checks.unlink(missing_ok=True)
        command = (command.replace("{sdf}", str(Path(args.sdf).resolve())).replace("{scope}", SCOPE)
                   .replace("{delays}", args.delays).replace("{checks}", str(checks)))
    words = shlex.split(command)
    mode = f"SDF {Path(args.sdf).name} ({args.delays})" if args.sdf else "zero delay"
    print(f"bscan_netlist: {netlist.name}, {mode}, TCK {tck_hz / 1e6:g} MHz (BSDL limit {bsdl['tck_hz'] / 1e6:g}), "
          f"{args.clock} period {args.period_ns:g} ns, {len(bench.checks)} records")
    start = time.monotonic()
    try:
        result = subprocess.run(words, cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout:.0f} s")
    except OSError as error:
        fail(f"simulator did not start: {error}")
    seconds = time.monotonic() - start
    log = out / "sim.log"
    log.write_text(result.stdout)
    lines = result.stdout.splitlines()
    if result.returncode != 0:
        print("\n".join(lines[-15:]))
        fail(f"simulator exit code {result.returncode}, log in {log}")

    # every record exactly once, nothing unread
    records = {}
    jtag_errors = None
    tap_reset = None
    clock_changes = []
    done = False
    for line in lines:
        if not line.startswith("BSCAN"):
            continue
        match = RECORD.match(line)
        if match:
            key = (match.group(1), match.group(2))
            if key in records:
                fail(f"record {' '.join(key)} appears twice, log in {log}")
            records[key] = match.group(3)[::-1].lower()
        elif re.fullmatch(r"BSCAN JTAG (\d+)", line):
            jtag_errors = int(line.split()[2])
        elif re.fullmatch(r"BSCAN TAP_RESET (\d+)", line):
            tap_reset = int(line.split()[2])
        elif re.fullmatch(r"BSCAN CLOCK [01] (\d+)", line):
            clock_changes.append((int(line.split()[3]), line.split()[2] == "1"))
        elif line == "BSCAN DONE":
            done = True
        else:
            fail(f"unread line from the bench: {line}")
    if not done or jtag_errors is None or tap_reset is None:
        fail(f"the bench did not finish, log in {log}")

    misses = []
    pads_after_trst = [records.get(("PADS", label)) for label in running]
    for kind, label, check in bench.checks:
        seen = records.pop((kind, label), None)
        if seen is None:
            misses.append(f"{kind} {label}: no record")
            continue
        problem = check(seen)
        if problem:
            misses.append(f"{kind} {label}: {problem}")
    if records:
        misses.append(f"{len(records)} records that no check expects")

    # after trst_n: the running output toggles, the others are at their core values
    index = bench.outputs.index(pin(args.running))
    if None not in pads_after_trst:
        values = {seen[index] for seen in pads_after_trst}
        if values != {"0", "1"}:
            misses.append(f"after trst_n {args.running} shows {sorted(values)}, not the running core")
    # timing checks: the scan logic must have none once the TAP is reset, since
    # before that tck and trst_n leave X at the same time; the core has some
    # from the patterns, which move clock, reset and data pads at once
    if args.sdf:
        if not checks.is_file():
            misses.append(f"no timing check report {checks}")
        else:
            with open(checks, newline="") as handle:
                reader = csv.DictReader(handle, delimiter="\t")
                rows = list(reader)
            if not {"t", "instance", "check"} <= set(reader.fieldnames or []):
                misses.append(f"unread timing check report {checks}")
            prefixes = tuple(f"{SCOPE}.{prefix}" for prefix in args.scan_logic.split(",") if prefix)
            scan = [row for row in rows if row.get("instance", "").startswith(prefixes)
                    and float(row.get("t") or 0) >= tap_reset]
            early = sum(row.get("instance", "").startswith(prefixes) for row in rows) - len(scan)

            # The clock pad's own boundary cell samples a free-running clock
            # whenever the bench runs the core clock, and no timing can hold
            # that capture, whose value no check reads. Its checks then are not
            # counted; while the clock is driven as a pattern they are.
            if not clock_changes:
                misses.append("no record of when the bench runs the clock")
            clock_cell = re.compile(rf"/cells\[{bench.input_cell[bench.clock]}\](\$|$)")

            def clock_runs(time):
                running = False
                for change, value in clock_changes:
                    if change <= time:
                        running = value
                return running

            sampled = [row for row in scan if clock_cell.search(row.get("instance", ""))
                       and clock_runs(float(row.get("t") or 0))]
            scan = [row for row in scan if row not in sampled]
            if sampled:
                print(f"bscan_netlist: {len(sampled)} timing violations at the boundary cell of "
                      f"{pin_text(bench.clock)} while the clock runs, not counted")
            for row in scan[:10]:
                print(f"bscan_netlist: {row['check']} at {row['instance']}")
            if scan:
                misses.append(f"{len(scan)} timing violations in the TAP or the boundary register")
            print(f"bscan_netlist: {len(rows)} timing violations, {len(scan)} of them in the TAP or the "
                  f"boundary register after the TAP reset ({early} before it at {tap_reset} ps), "
                  f"the rest in the core as the pads toggle")
    for line in misses[:20]:
        print(f"bscan_netlist: {line}")
    if jtag_errors:
        misses.append(f"{jtag_errors} TAP protocol errors")
        print(f"bscan_netlist: {jtag_errors} TAP protocol errors, see {log}")
    print(f"bscan_netlist: simulation took {seconds:.0f} s")
    if misses:
        fail(f"{len(misses)} of {len(bench.checks)} checks missed, log in {log}")
    print(f"bscan_netlist: PASS, {len(bench.checks)} records of IR capture, IDCODE, "
          f"{len(bsdl['opcodes'])} instructions, SAMPLE, PRELOAD, {len(patterns)} EXTEST patterns "
          f"and the return to the core")


if __name__ == "__main__":
    main()
