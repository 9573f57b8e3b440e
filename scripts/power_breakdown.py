#!/usr/bin/env python3
"""Power by unit and by cell group, from instance power tables.

usage: power_breakdown.py --netlist V --sdc SDC --lib LIB... --table NAME=TSV...
                          [--top cinnabar] [--out FILE]

Each table holds one row an instance (instance, cell, ..., total_w in its last
column), as the sign-off power check and idle_power.py write them. The timer
reads the netlist and the constraints once to find the clock network (every
instance with a clock on an output, as its power report counts the clock
group) and the registers behind each clock gate. Cell groups follow the
timer's report: macro, pad, clock, sequential, combinational.
"""

import argparse
import collections
import re
import subprocess
import sys
import tempfile
from pathlib import Path

GROUPS = ("sequential", "clock", "combinational", "macro", "pad")
ROOT_GATES = ("u_core/u_cg_engine/", "u_core/u_cg_tracker/", "u_core/u_cg_resampler/", "u_core/u_cg_bist/")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "Z", "L_HI", "L_LO", "C2P", "p2c")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ENGINE_PARTS = ("u_butterfly", "u_bank_ports", "u_read_crossbar", "u_sequencer", "u_coefficient_ports")

UNIT_NAMES = {
    "u_core/u_sample_in": "sample input",
    "u_core/u_engine": "engine, other",
    "u_core/u_engine/u_butterfly": "engine, butterfly",
    "u_core/u_engine/u_bank_ports": "engine, bank ports",
    "u_core/u_engine/u_read_crossbar": "engine, read crossbar",
    "u_core/u_engine/u_sequencer": "engine, sequencer",
    "u_core/u_engine/u_coefficient_ports": "engine, coefficient ports",
    "u_core/u_magnitude": "magnitude and gain",
    "u_core/u_tracker": "tracker",
    "u_core/u_resampler": "resampler and line memories",
    "u_core/u_regs": "registers",
    "u_core/u_spi": "SPI",
    "u_core/u_line_out": "line port",
    "u_core/u_mbist": "memory BIST",
    "test": "TAP and boundary register",
    "tree": "clock tree and root gates",
    "pads": "pads",
    "other": "spares, ties and other",
}

CLASSIFY = """
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design {top}
foreach sdc {{{sdcs}}} {{ read_sdc $sdc }}
set out [open {out} w]
foreach inst [get_cells -hierarchical *] {{
  set clock 0
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {{
    if {{[sta::is_clock $pin]}} {{ set clock 1 }}
  }}
  puts $out "C\\t[get_full_name $inst]\\t$clock"
}}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {{
  set gated_clock [get_pins -of_objects $gate -filter "direction == output"]
  foreach pin [get_fanout -from $gated_clock -endpoints_only -flat] {{
    puts $out "G\\t[get_full_name [get_cells -of_objects $pin]]\\t[get_full_name $gate]"
  }}
}}
close $out
puts "CLASSIFIED"
"""


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def classify(args):
    with tempfile.TemporaryDirectory() as scratch:
        listing = Path(scratch) / "classes.tsv"
        script = Path(scratch) / "classify.tcl"
        script.write_text(CLASSIFY.format(libs=" ".join(args.lib), netlist=args.netlist, top=args.top,
                                          sdcs=" ".join(args.sdc), out=listing))
        result = subprocess.run(["sta", "-no_init", "-exit", str(script)], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=1800)
        if result.returncode != 0 or "CLASSIFIED" not in result.stdout:
            print("\n".join(result.stdout.splitlines()[-10:]))
            fail("the timer could not classify the netlist")
        clock, gated = {}, set()
        for line in listing.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "C":
                clock[clean(fields[1])] = fields[2] == "1"
            elif not clean(fields[2]).startswith(ROOT_GATES):
                gated.add(clean(fields[1]))
    return clock, gated


def logic_owners(netlist):
    """Each combinational cell takes the unit of the first register or macro that it feeds."""
    cells, drivers, loads = {}, {}, collections.defaultdict(list)
    for cell, name, body in INSTANCE.findall(Path(netlist).read_text()):
        name = clean(name)
        cells[name] = cell
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if pin in OUTPUT_PINS:
                drivers.setdefault(name, []).append(net)
            else:
                loads[net].append(name)
    owner = {}
    sys.setrecursionlimit(100000)

    def find(name, depth=0):
        if name in owner:
            return owner[name]
        owner[name] = None
        cell = cells[name]
        if depth > 0 and (cell.startswith("RM_") or any(kind in cell for kind in ("dfrbp", "dllrq", "dlhq", "sdfr"))):
            owner[name] = name
            return name
        for net in drivers.get(name, []):
            for load in loads.get(net, []):
                found = find(load, depth + 1)
                if found:
                    owner[name] = found
                    return found
        return None

    result = {}
    for name, cell in cells.items():
        if not (cell.startswith("RM_") or any(kind in cell for kind in ("dfrbp", "dllrq", "dlhq", "sdfr"))):
            result[name] = find(name)
    return result


def clean(name):
    return name.replace("\\", "")


def unit_of(instance, cell):
    if cell.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        return "pads"
    parts = instance.split("/")
    if parts[0] == "u_core" and len(parts) > 2:
        if parts[1] == "u_engine" and len(parts) > 3 and parts[2] in ENGINE_PARTS:
            return "/".join(parts[:3])
        unit = "/".join(parts[:2])
        if unit in UNIT_NAMES:
            return unit
        if parts[1].startswith(("u_cg_", "u_mux_")):
            return "tree"
        return "other"
    if parts[0] in ("u_tap", "u_bsr"):
        return "test"
    if cell.startswith(("sg13g2_buf", "sg13g2_inv")) and ("clk" in instance or "clock" in instance):
        return "tree"
    return "other"


def group_of(cell, clock):
    if cell.startswith("RM_"):
        return "macro"
    if cell.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        return "pad"
    if clock:
        return "clock"
    if any(kind in cell for kind in ("dfrbp", "dllrq", "dlhq", "sdfr")):
        return "sequential"
    return "combinational"


def read_table(path, clock, gated, owners):
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    flops = collections.defaultdict(lambda: [0, 0.0])
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("instance"):
        fail(f"{path} is not an instance power table")
    unknown = 0
    for line in lines[1:]:
        fields = line.split("\t")
        instance, cell, total = clean(fields[0]), fields[1], float(fields[-1])
        # physical cells, which the netlist leaves out
        if cell.startswith(("sg13g2_decap", "sg13g2_fill", "sg13g2_antenna")):
            units["other"]["combinational"] += total
            continue
        if cell.startswith(("sg13g2_Corner", "sg13g2_Filler", "bondpad")):
            units["pads"]["pad"] += total
            continue
        if instance not in clock:
            unknown += 1
        group = group_of(cell, clock.get(instance, False))
        unit = unit_of(instance, cell)
        if group == "combinational" and unit == "other" and owners.get(instance):
            unit = unit_of(owners[instance], "")
        if group == "clock" and unit not in ("tree", "pads"):
            unit = "tree" if "/u_cg_" not in instance else unit
        units[unit][group] += total
        if group == "sequential" and "dfrbp" in cell and not instance.startswith("spare"):
            kind = "behind a gate of their own unit" if instance in gated else "behind a root gate or none"
            flops[kind][0] += 1
            flops[kind][1] += total
    if unknown:
        fail(f"{path}: {unknown} instances are not in the netlist")
    return units, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--table", nargs="+", required=True, metavar="NAME=TSV")
    parser.add_argument("--top", default="cinnabar")
    parser.add_argument("--out")
    args = parser.parse_args()

    tables = [entry.split("=", 1) for entry in args.table]
    for name in [args.netlist, *args.sdc, *args.lib] + [path for _, path in tables]:
        if not Path(name).is_file():
            fail(f"missing file {name}")
    clock, gated = classify(args)
    owners = logic_owners(args.netlist)

    lines = []
    for title, path in tables:
        units, flops = read_table(path, clock, gated, owners)
        lines.append(f"{title} ({path}), mW")
        lines.append(f"{'unit':30s}" + "".join(f"{group:>15s}" for group in GROUPS) + f"{'total':>10s}")
        totals = collections.defaultdict(float)
        for unit in sorted(units, key=lambda name: -sum(units[name].values())):
            row = units[unit]
            lines.append(f"{UNIT_NAMES[unit]:30s}" + "".join(f"{row[group] * 1e3:15.3f}" for group in GROUPS)
                         + f"{sum(row.values()) * 1e3:10.3f}")
            for group in GROUPS:
                totals[group] += row[group]
        lines.append(f"{'total':30s}" + "".join(f"{totals[group] * 1e3:15.3f}" for group in GROUPS)
                     + f"{sum(totals.values()) * 1e3:10.3f}")
        for kind, (count, power) in sorted(flops.items()):
            lines.append(f"flip-flops {kind}: {count}, {power * 1e3:.3f} mW")
        lines.append("")
    text = "\n".join(lines)
    print(text)
    if args.out:
        Path(args.out).write_text(text + "\n")


if __name__ == "__main__":
    main()
