#!/usr/bin/env python3
"""Pad map of the die from the final DEF, for the board designers."""

import argparse
import csv
import io
import re
import sys
import textwrap
from pathlib import Path

from lefdef import LayoutError, footprint, read_def, read_lef, section

SUPPLIES = {
    "sg13g2_IOPadVdd": ("VDD", "POWER"),
    "sg13g2_IOPadVss": ("VSS", "GROUND"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "POWER"),
    "sg13g2_IOPadIOVss": ("IOVSS", "GROUND"),
}
BOND_PREFIX = "IO_BOND_"
COLUMNS = ["position", "side", "pad", "cell", "signal", "direction",
           "pad_x_um", "pad_y_um", "bond_x_um", "bond_y_um"]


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


def csv_text(ring):
    out = io.StringIO()
    writer = csv.DictWriter(out, fieldnames=COLUMNS, lineterminator="\n")
    writer.writeheader()
    writer.writerows(ring)
    return out.getvalue()


def rst_text(ring, die):
    width = die[2] - die[0]
    height = die[3] - die[1]
    counts = {side: sum(row["side"] == side for row in ring) for side in ("west", "south", "east", "north")}
    lines = [
        ".. Generated by scripts/pad_map.py from the final DEF (make pad-map-doc).",
        "   Do not edit.",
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
        ".. csv-table::",
        "   :header-rows: 1",
        "   :widths: 6 6 24 18 12 9 8 8 8 8",
        "",
    ]
    header = ["#", "side", "pad instance", "cell", "signal", "direction",
              "pad x", "pad y", "bond x", "bond y"]
    lines.append("   " + ", ".join(header))
    for row in ring:
        values = [str(row[column]) for column in COLUMNS]
        lines.append("   " + ", ".join(f'"{value}"' if "," in value else value for value in values))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", nargs="?", const="doc/pad_map.rst")
    parser.add_argument("--pads", type=int, default=74)
    arguments = parser.parse_args()
    try:
        ring, die = pad_map(arguments.def_file, arguments.lef_files, arguments.pads)
    except LayoutError as error:
        for line in str(error).splitlines():
            print(f"pad_map: FAIL: {line}", file=sys.stderr)
        return 1
    Path(arguments.csv).write_text(csv_text(ring))
    if arguments.rst:
        Path(arguments.rst).write_text(rst_text(ring, die))
    print(f"pad_map: {len(ring)} pads written to {arguments.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
