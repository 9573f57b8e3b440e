#!/usr/bin/env python3
"""Pad map of the die from the final DEF, for the board designers, and the
BSDL of the die from the same boundary table."""

import argparse
import csv
import io
import os
import re
import sys
import textwrap
from pathlib import Path

from boundary import BoundaryError, port_name, read_boundary, read_liberty, read_tap
from bsdl import BsdlError, bsdl_text
from lefdef import LayoutError, footprint, read_def, read_lef, section

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

SUPPLIES = {
    "sg13g2_IOPadVdd": ("VDD", "POWER"),
    "sg13g2_IOPadVss": ("VSS", "GROUND"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "POWER"),
    "sg13g2_IOPadIOVss": ("IOVSS", "GROUND"),
}
BOND_PREFIX = "IO_BOND_"
DOMAINS = {"VDD": "core", "VSS": "core", "IOVDD": "pad ring", "IOVSS": "pad ring"}
# boundary cells that a signal pad outside the TAP needs, by direction
NEEDED_CELLS = {"input": ["input"], "output": ["output2"], "tri-state": ["control", "output3"]}
CORE_PINS = ("p2c", "c2p")
COLUMNS = ["position", "side", "pad", "cell", "signal", "direction",
           "pad_x_um", "pad_y_um", "bond_x_um", "bond_y_um",
           "drive_ma", "load_pf", "domain", "boundary_cells"]


def connections(statements):
    nets = {}
    for words in statements:
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if "+" in words:
            words = words[:words.index("+")]
        members = []
        for index, word in enumerate(words):
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                members.append((words[index + 1].replace("\\", ""), words[index + 2]))
        nets[name] = {"members": members, "use": use}
    return nets


def centre(component, macros):
    width, height = footprint(component, macros[component["master"]])
    return component["x"] + width / 2, component["y"] + height / 2


def pad_map(def_path, lef_paths, expected):
    macros, _ = read_lef(lef_paths)
    layout = read_def(def_path)
    text = Path(def_path).read_text(errors="replace")
    match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if match is None:
        raise LayoutError(f"{def_path}: no DIEAREA line")
    die = [int(value) * layout["dbu"] for value in match.groups()]

    # nets of the pad pins, special ones included
    _, statements = section(text, "SPECIALNETS")
    nets = connections(statements)
    nets.update({name: {"members": members, "use": "SIGNAL"} for name, members in layout["nets"].items()})
    net_of = {}
    for name, net in nets.items():
        for member in net["members"]:
            net_of[member] = name

    # top ports
    _, statements = section(text, "PINS")
    ports = {}
    for words in statements:
        if words[0] != "-" or "NET" not in words or "DIRECTION" not in words:
            raise LayoutError(f"{def_path}: unread pin: {' '.join(words[:10])}")
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        ports[words[words.index("NET") + 1]] = {"name": words[1], "use": use,
                                               "direction": words[words.index("DIRECTION") + 1].lower()}

    components = {component["name"]: component for component in layout["components"]}
    pads = [component for component in layout["components"]
            if component["master"] in macros and macros[component["master"]]["class"].startswith("PAD ")
            and macros[component["master"]]["class"] != "PAD SPACER"]
    for component in layout["components"]:
        if component["master"] not in macros and component["master"].startswith("sg13g2_IOPad"):
            raise LayoutError(f"pad cell {component['master']} is in none of the LEF files")
    if len(pads) != expected:
        raise LayoutError(f"{len(pads)} pads in {def_path}, {expected} expected")

    rows = []
    faults = []
    for pad in pads:
        if pad["status"] not in ("PLACED", "FIXED"):
            faults.append(f"pad {pad['name']} is not placed")
            continue
        bond = components.get(BOND_PREFIX + pad["name"])
        if bond is None or bond["status"] not in ("PLACED", "FIXED", "COVER") or bond["master"] not in macros:
            faults.append(f"pad {pad['name']} has no placed bond pad")
            continue
        bond_net = net_of.get((bond["name"], "pad"))
        if pad["master"] in SUPPLIES:
            signal, use = SUPPLIES[pad["master"]]
            direction = "supply"
            if bond_net is None or nets[bond_net]["use"] != use:
                faults.append(f"bond pad of {pad['name']} is on no {use.lower()} net")
        else:
            net = net_of.get((pad["name"], "pad"))
            if net is None or net not in ports:
                faults.append(f"pad {pad['name']} reaches no top port")
                continue
            if bond_net != net:
                faults.append(f"bond pad of {pad['name']} is not on net {net}")
            signal = ports[net]["name"]
            direction = ports[net]["direction"]
            if "Tri" in pad["master"]:
                direction = "tri-state"

        x, y = centre(pad, macros)
        bond_x, bond_y = centre(bond, macros)
        gaps = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
        side = min(gaps, key=gaps.get)
        rows.append({"side": side, "pad": pad["name"], "cell": pad["master"], "signal": signal,
                     "direction": direction, "pad_x_um": x, "pad_y_um": y,
                     "bond_x_um": bond_x, "bond_y_um": bond_y})

    signals = [row["signal"] for row in rows if row["direction"] != "supply"]
    for net, port in ports.items():
        if port["use"] == "SIGNAL" and signals.count(port["name"]) != 1:
            faults.append(f"port {port['name']} has {signals.count(port['name'])} pads")
    if faults:
        raise LayoutError("\n".join(faults))

    # ring order, counterclockwise from the north end of the west side
    order = {
        "west": lambda row: -row["pad_y_um"],
        "south": lambda row: row["pad_x_um"],
        "east": lambda row: row["pad_y_um"],
        "north": lambda row: -row["pad_x_um"],
    }
    ring = []
    for side, key in order.items():
        ring.extend(sorted((row for row in rows if row["side"] == side), key=key))
    for position, row in enumerate(ring, 1):
        row["position"] = position
        for column in ("pad_x_um", "pad_y_um", "bond_x_um", "bond_y_um"):
            row[column] = f"{row[column]:.3f}"
    return ring, die


def board_load(sdc_path):
    if not Path(sdc_path).is_file():
        raise LayoutError(f"missing constraints {sdc_path}")
    loads = re.findall(r"^\s*set_load\s+([\d.]+)\s", Path(sdc_path).read_text(), re.M)
    if len(loads) != 1:
        raise LayoutError(f"{sdc_path}: {len(loads)} set_load lines, one expected")
    return float(loads[0])


def disable_value(expression):
    match = re.fullmatch(r"\s*(?:!\s*(\w+)|(\w+)\s*'|(\w+))\s*", expression)
    if match is None:
        raise LayoutError(f"unread three_state function {expression}")
    return 1 if match.group(3) else 0


def electrical(ring, boundary, liberty, load):
    """Drive, load, supply domain and boundary cells of each pad, and the
    disable value of each three-state pad's control cell."""
    cells_of = {}
    for cell in boundary["cells"]:
        cells_of.setdefault(port_name(cell["port"]), []).append(cell)
    faults = []
    for row in ring:
        row.update({"drive_ma": "", "load_pf": "", "domain": "", "boundary_cells": ""})
        if row["direction"] == "supply":
            row["domain"] = DOMAINS[row["signal"]]
            continue
        pins = liberty.get(row["cell"])
        if pins is None or "pad" not in pins:
            faults.append(f"pad cell {row['cell']} has no pad pin in the Liberty")
            continue
        pad_pin = pins["pad"]
        core = [pins[name] for name in CORE_PINS if name in pins]
        if not core or "related_power_pin" not in pad_pin or "related_power_pin" not in core[0]:
            faults.append(f"pad cell {row['cell']} has no supply on its pad or core pin in the Liberty")
            continue
        row["domain"] = f"{pad_pin['related_power_pin'].upper()}/{core[0]['related_power_pin'].upper()}"
        if row["direction"] == "input":
            row["load_pf"] = f"{float(pad_pin['capacitance']):.3f}"
        else:
            row["drive_ma"] = pad_pin.get("drive_current", "")
            row["load_pf"] = f"{load:.3f}"
        cells = cells_of.pop(row["signal"], [])
        needed = [] if row["signal"] in boundary["tap_pins"].values() else NEEDED_CELLS[row["direction"]]
        if sorted(cell["function"] for cell in cells) != needed:
            faults.append(f"{row['signal']} has boundary cells {[cell['function'] for cell in cells]}, "
                          f"{needed} expected")
        for cell in cells:
            if not row["pad"].startswith(cell["pad"] + "/"):
                faults.append(f"cell {cell['cell']} is on pad {cell['pad']} in the RTL, "
                              f"but {row['signal']} is on {row['pad']} in the layout")
            if cell["function"] == "output3":
                if "three_state" not in pad_pin:
                    faults.append(f"{row['cell']} is no three-state pad, but cell {cell['cell']} is output3")
                else:
                    cell["disable"] = disable_value(pad_pin["three_state"])
        row["boundary_cells"] = ", ".join(str(cell["cell"]) for cell in cells)
    for signal, cells in cells_of.items():
        faults.append(f"cells {', '.join(str(cell['cell']) for cell in cells)} are on {signal}, "
                      "which has no pad in the layout")
    if faults:
        raise LayoutError("\n".join(faults))


def tck_limit(interface_path):
    if not Path(interface_path).is_file():
        raise LayoutError(f"missing interface chapter {interface_path}")
    match = re.search(r"^tck\s+in\s+.*?up to ([\d.]+) MHz", Path(interface_path).read_text(), re.M)
    if match is None:
        raise LayoutError(f"{interface_path}: no TCK frequency in the port table")
    return float(match.group(1))


def csv_text(ring):
    out = io.StringIO()
    writer = csv.DictWriter(out, fieldnames=COLUMNS, lineterminator="\n")
    writer.writeheader()
    writer.writerows(ring)
    return out.getvalue()


def rst_text(ring, die, generator):
    width = die[2] - die[0]
    height = die[3] - die[1]
    counts = {side: sum(row["side"] == side for row in ring) for side in ("west", "south", "east", "north")}
    lines = [
        *textwrap.wrap(f"Generated by {generator}. Do not edit.", 79, initial_indent=".. ", subsequent_indent="   "),
        "",
        "Pad map",
        "=======",
        "",
        *textwrap.wrap(
            f"The die measures {width:.3f} um by {height:.3f} um, and its {len(ring)} pads "
            f"are numbered counterclockwise seen from above, starting at the north end of the west side. "
            f"The west side carries {counts['west']} pads, the south {counts['south']}, "
            f"the east {counts['east']} and the north {counts['north']}. "
            "Coordinates are the centres of the pad cell and of its bond pad, in um from the "
            "lower left corner of the die.", 79),
        "",
        *textwrap.wrap(
            "The drive is the output current that the pad cell's Liberty states. The load is the "
            "board load that the constraints assume on an output, and the pad pin's capacitance "
            "at the typical corner on an input. A signal pad's domain names the supply of its pad "
            "pin and of its core pin. Core supply pads feed the core ring, I/O supply pads the pad "
            "ring. The boundary cells are numbered as in the BSDL, cell 0 next to tdo.", 79),
        "",
        ".. csv-table::",
        "   :header-rows: 1",
        "   :widths: 4 5 22 16 10 8 7 7 7 7 5 5 8 6",
        "",
    ]
    header = ["#", "side", "pad instance", "cell", "signal", "direction",
              "pad x", "pad y", "bond x", "bond y", "drive mA", "load pF", "domain", "boundary cells"]
    lines.append("   " + ", ".join(header))
    for row in ring:
        values = [str(row[column]) for column in COLUMNS]
        lines.append(("   " + ", ".join(f'"{value}"' if "," in value else value for value in values)).rstrip())
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", nargs="?", const="doc/pad_map.rst")
    parser.add_argument("--bsdl")
    parser.add_argument("--pads", type=int, default=74)
    parser.add_argument("--liberty", default=str(KIT / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"))
    parser.add_argument("--board-sdc", default=str(ROOT / "constraints/board.sdc"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--interface", default=str(ROOT / "doc/interface.rst"))
    arguments = parser.parse_args()
    rtl = Path(arguments.rtl)
    try:
        ring, die = pad_map(arguments.def_file, arguments.lef_files, arguments.pads)
        boundary = read_boundary(rtl / "rlp_bsr.sv", rtl / "cinnabar.sv")
        electrical(ring, boundary, read_liberty(arguments.liberty), board_load(arguments.board_sdc))
        if arguments.bsdl:
            text = bsdl_text("cinnabar", ring, boundary, read_tap(rtl / "rlp_tap.sv"), tck_limit(arguments.interface),
                             "scripts/pad_map.py from the RTL, the final DEF and the pad Liberty (make bsdl)")
    except (LayoutError, BoundaryError, BsdlError) as error:
        for line in str(error).splitlines():
            print(f"pad_map: FAIL: {line}", file=sys.stderr)
        return 1
    Path(arguments.csv).write_text(csv_text(ring))
    if arguments.rst:
        Path(arguments.rst).write_text(rst_text(ring, die, "scripts/pad_map.py from the final DEF, the RTL and the pad "
                                                       "Liberty (make pad-map-doc)"))
    if arguments.bsdl:
        Path(arguments.bsdl).write_text(text)
    print(f"pad_map: {len(ring)} pads written to {arguments.csv}"
          + (f", {len(boundary['cells'])} boundary cells to {arguments.bsdl}" if arguments.bsdl else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
