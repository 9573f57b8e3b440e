#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py PLACED.def SETTINGS.tcl
"""
import os
import re
import sys

UTILIZATION_TOLERANCE = 2.0
FACING_DEPTH = 40.0
SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
EXCLUDED_MASTERS = re.compile(r"sg13g2_(fill|decap|IOPad|Corner|Filler)|bondpad")

# macro plan: instance, orientation, side its pins face
PLAN = {
    "u_stage_port": ("W", "east"),
    "u_stage_stbd": ("W", "east"),
    "u_twiddle": ("W", "east"),
    "u_bank0": ("N", "south"),
    "u_bank1": ("N", "south"),
    "u_bank2": ("FS", "north"),
    "u_bank3": ("FS", "north"),
    "u_replica": ("FS", "north"),
    "u_line_port": ("N", "south"),
    "u_tvg": ("N", "south"),
    "u_line_stbd": ("E", "west"),
}
# the kit's SRAMs have every signal pin on the bottom edge of their LEF outline
PIN_SIDE = {"N": "south", "FS": "north", "S": "north", "FN": "south",
            "W": "east", "E": "west", "FW": "west", "FE": "east"}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    for name in ("utilization", "macro_halo", "scan_chains", "scan_flop", "lockup_latch", "signal_layers"):
        if name not in settings:
            raise SystemExit(f"check_floorplan: {path} sets no {name}")
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        raise SystemExit(f"check_floorplan: {path} has no COMPONENTS")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append((plain(name), master, int(x) / units, int(y) / units, orient))
        elif entry.strip():
            raise SystemExit(f"check_floorplan: unplaced or unread component: {entry.strip()[:80]}")
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if match:
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
                nets[plain(match.group(1))] = [(plain(inst), pin) for inst, pin in pins]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    supply_layers = set()
    if special:
        for match in re.finditer(r"(?:ROUTED|NEW|FIXED)\s+(\w+)\s+(\d+)", special.group(1)):
            if int(match.group(2)) > 0:
                supply_layers.add(match.group(1))
    signal_layers = set()
    if section:
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+\(", section.group(1)):
            signal_layers.add(match.group(1))
    return die, rows, components, nets, supply_layers, signal_layers


def footprint(size, x, y, orient):
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b, margin=0.001):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    def_path, settings_path = sys.argv[1:]
    settings = read_settings(settings_path)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    sram_lef = os.path.join(kit, "sg13g2_sram", "lef")
    lefs += [os.path.join(sram_lef, name) for name in sorted(os.listdir(sram_lef))]
    sizes = lef_sizes(lefs)
    die, rows, components, nets, supply_layers, signal_layers = read_def(def_path)
    failures = []

    # utilization over the core that the rows span
    if not rows:
        raise SystemExit("check_floorplan: no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + sizes["sg13g2_inv_1"][1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    macros = {}
    cells = []
    for name, master, x, y, orient in components:
        if EXCLUDED_MASTERS.search(master):
            continue
        if master not in sizes:
            raise SystemExit(f"check_floorplan: no LEF size for {master}")
        box = footprint(sizes[master], x, y, orient)
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("RM_IHPSG13"):
            macro_area += area
            macros[name] = (master, box, orient)
        else:
            cell_area += area
            cells.append((name, master, box))
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = 100.0 * float(settings["utilization"])
    print(f"utilization: {utilization:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core "
          f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), target {target:.0f}%")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {utilization:.1f}% is more than {UTILIZATION_TOLERANCE} points from {target:.0f}%")

    # macros: each planned one present, inside the core, turned as planned,
    # with logic and no other macro in front of its pins
    halo = float(settings["macro_halo"])
    found = {}
    for name, (master, box, orient) in macros.items():
        key = name.split("/")[-2] if "/" in name else name
        found[key] = (name, master, box, orient)
    for key, (orientation, side) in PLAN.items():
        if key not in found:
            failures.append(f"macro {key} missing")
            continue
        name, master, box, orient = found[key]
        if orient != orientation or PIN_SIDE[orient] != side:
            failures.append(f"{name} is {orient} with pins {PIN_SIDE.get(orient)}, planned {orientation} with pins {side}")
        if box[0] < core[0] - 0.01 or box[1] < core[1] - 0.01 or box[2] > core[2] + 0.01 or box[3] > core[3] + 0.01:
            failures.append(f"{name} leaves the core")
        pin_side = PIN_SIDE.get(orient, "south")
        front = {"south": (box[0], box[1] - FACING_DEPTH, box[2], box[1]),
                 "north": (box[0], box[3], box[2], box[3] + FACING_DEPTH),
                 "east": (box[2], box[1], box[2] + FACING_DEPTH, box[3]),
                 "west": (box[0] - FACING_DEPTH, box[1], box[0], box[3])}[pin_side]
        for other, (_, other_box, _) in macros.items():
            if other != name and overlaps(front, other_box):
                failures.append(f"pins of {name} face {other} within {FACING_DEPTH:.0f} um")
            if other != name and overlaps(box, other_box):
                failures.append(f"{name} overlaps {other}")

    # keep-outs: no cell in a macro's halo
    intruders = 0
    for name, master, box in cells:
        for macro, (_, macro_box, _) in macros.items():
            keep_out = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
            if overlaps(box, keep_out):
                intruders += 1
                if intruders <= 5:
                    failures.append(f"{name} lies in the halo of {macro}")
    print(f"keep-outs: {intruders} cells inside the {halo:.0f} um macro halos")

    # scan chains, traced from the scan_in pads through flops and lockup latches
    flop_master = settings["scan_flop"]
    latch_master = settings["lockup_latch"]
    flops = {name for name, master, *_ in components if master == flop_master}
    kinds = {name: master for name, master, *_ in components}
    loads = {}
    drivers = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
            if pin in ("Q", "Q_N", "p2c", "X", "Y"):
                drivers[(inst, pin)] = net

    def chain_loads(net):
        # loads of a net, through the buffers and inverter pairs of repair
        found = []
        for inst, pin in loads.get(net, []):
            if kinds.get(inst, "").startswith("sg13g2_buf_") and pin == "A":
                found += chain_loads(drivers.get((inst, "X")))
            elif kinds.get(inst, "").startswith("sg13g2_inv_") and pin == "A":
                found += chain_loads(drivers.get((inst, "Y")))
            else:
                found.append((inst, pin))
        return found

    lengths = []
    seen = set()
    chains = int(settings["scan_chains"])
    for index in range(chains):
        pad = f"u_pad_scan_in_{index}/u_io"
        net = drivers.get((pad, "p2c"))
        length = 0
        while net is not None:
            step = [(inst, pin) for inst, pin in chain_loads(net)
                    if (pin == "SCD" and kinds.get(inst) == flop_master) or (pin == "D" and kinds.get(inst) == latch_master)]
            if len(step) != 1:
                break
            inst, pin = step[0]
            if inst in seen:
                failures.append(f"chain {index} loops at {inst}")
                break
            seen.add(inst)
            if kinds[inst] == flop_master:
                length += 1
            net = drivers.get((inst, "Q")) or drivers.get((inst, "Q_N"))
        lengths.append(length)
    print(f"scan: {chains} chains of {lengths} flops, {len(flops)} scan flops in all")
    if sum(lengths) == 0:
        failures.append("scan chains are not stitched")
    else:
        if max(lengths) - min(lengths) > 1:
            failures.append(f"chains differ by {max(lengths) - min(lengths)} flops")
        if sum(lengths) != len(flops):
            failures.append(f"chains hold {sum(lengths)} of {len(flops)} scan flops")

    # routing layers of the settings and of the layout
    low, high = settings["signal_layers"].split("-")
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        failures.append(f"signal layers {settings['signal_layers']} leave Metal1 to Metal5")
    if not supply_layers:
        failures.append("no supply wires")
    if supply_layers - SUPPLY_LAYERS:
        failures.append(f"supply wires on {sorted(supply_layers - SUPPLY_LAYERS)}")
    if signal_layers - SIGNAL_LAYERS:
        failures.append(f"signal wires on {sorted(signal_layers - SIGNAL_LAYERS)}")
    print(f"layers: signals {settings['signal_layers']}, supply wires on {sorted(supply_layers)}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("check_floorplan: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
