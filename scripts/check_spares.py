#!/usr/bin/env python3
"""Spare-cell coverage and area on a placed DEF.

usage: check_spares.py DEF LEF...

Spare cells are the instances whose names start with spare_, written
spare_<group>_<cell> (spare_12_nand2 is a cell of group 12). A spare cell
with inputs whose output net holds another instance pin or a port has been
given to an ECO. It is listed, every input of it must be on a driven net, and
from then on it counts as an ordinary cell. Every other standard-cell instance
(LEF class CORE, without fill and decap) must have its centre within 150 um
of the centre of a remaining spare cell. The remaining spare cells must cover
1.0% to 2.5% of the standard-cell area, spares included, and every input of
them must be on a net with a tie cell.
"""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from lefdef import LayoutError, footprint, read_def, read_lef  # noqa: E402

PREFIX = "spare_"
REACH_UM = 150.0
SHARE_PCT = (1.0, 2.5)


def fail(message):
    print(f"check_spares: FAIL {message}")
    sys.exit(1)


def is_logic(macro):
    name = macro["name"]
    return (macro["class"].startswith("CORE") and "SPACER" not in macro["class"]
            and "_fill_" not in name and "_decap_" not in name)


def group_of(name):
    return name[len(PREFIX):].split("_")[0]


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        sys.exit(1)
    try:
        macros, _ = read_lef(sys.argv[2:])
        layout = read_def(sys.argv[1])
    except LayoutError as error:
        fail(str(error))

    spares, cells, masters = [], [], {}
    for component in layout["components"]:
        macro = macros.get(component["master"])
        if macro is None:
            fail(f"no LEF macro {component['master']} for {component['name']}")
        masters[component["name"]] = macro
        if not is_logic(macro):
            continue
        if component["status"] == "UNPLACED":
            fail(f"{component['name']} is not placed")
        width, height = footprint(component, macro)
        entry = (component["name"], component["x"] + width / 2, component["y"] + height / 2,
                 width * height, macro)
        if component["name"].startswith(PREFIX):
            spares.append(entry)
        else:
            cells.append(entry)
    if not spares:
        fail(f"no instance named {PREFIX}*")
    if not cells:
        fail("no standard cells")

    # nets on the pins of each spare cell
    spare_pins = {entry[0]: {} for entry in spares}
    for net, members in layout["nets"].items():
        for name, pin in members:
            if name in spare_pins:
                spare_pins[name][pin] = net

    # gates whose output reaches another pin are given to an ECO
    given, kept = [], []
    for entry in spares:
        name, macro = entry[0], entry[4]
        outputs = [net for pin, net in spare_pins[name].items() if pin not in macro["inputs"]]
        loaded = any(owner != name for net in outputs for owner, _ in layout["nets"][net])
        (given if macro["inputs"] and loaded else kept).append(entry)
    spares = kept
    cells += given
    if not spares:
        fail(f"every one of the {len(given)} spare cells with inputs is given to an ECO")

    def driven(net):
        return any(name == "PIN" or (name in masters and pin not in masters[name]["inputs"])
                   for name, pin in layout["nets"][net])

    loose = [f"{name}/{pin}" for name, _, _, _, macro in given for pin in sorted(macro["inputs"])
             if pin not in spare_pins[name] or not driven(spare_pins[name][pin])]

    # inputs held by tie cells
    ties = {component["name"] for component in layout["components"] if "tie" in component["master"]}
    held = set()
    for members in layout["nets"].values():
        if any(name in ties for name, _ in members):
            held.update(members)
    floating = [f"{name}/{pin}" for name, _, _, _, macro in spares
                for pin in sorted(macro["inputs"]) if (name, pin) not in held]

    # centre to nearest spare, in blocks to bound memory
    spare_xy = np.array([(x, y) for _, x, y, _, _ in spares])
    cell_xy = np.array([(x, y) for _, x, y, _, _ in cells])
    nearest = np.empty(len(cells))
    for start in range(0, len(cells), 4096):
        block = cell_xy[start:start + 4096]
        distance = np.hypot(block[:, None, 0] - spare_xy[None, :, 0], block[:, None, 1] - spare_xy[None, :, 1])
        nearest[start:start + 4096] = distance.min(axis=1)
    far = np.nonzero(nearest > REACH_UM)[0]

    # far cells that a given cell would still have reached
    lost = 0
    if len(far) and given:
        given_xy = np.array([(x, y) for _, x, y, _, _ in given])
        first = len(cells) - len(given)
        for index in far:
            distance = np.hypot(given_xy[:, 0] - cell_xy[index, 0], given_xy[:, 1] - cell_xy[index, 1])
            if index >= first:
                distance[index - first] = np.inf
            lost += bool(distance.min() <= REACH_UM)

    spare_area = sum(area for _, _, _, area, _ in spares)
    cell_area = spare_area + sum(area for _, _, _, area, _ in cells)
    share = 100.0 * spare_area / cell_area
    groups = {group_of(name) for name, _, _, _, _ in spares}
    given_groups = {group_of(name) for name, _, _, _, _ in given}

    for index in far[np.argsort(-nearest[far])][:20]:
        name, x, y, _, _ = cells[index]
        print(f"uncovered: {name} at ({x:.1f}, {y:.1f}) is {nearest[index]:.1f} um from the nearest spare")
    for pin in floating[:20]:
        print(f"untied: {pin}")
    for name, _, _, _, macro in given:
        pins = spare_pins[name]
        inputs = " ".join(f"{pin}={pins.get(pin, '(none)')}" for pin in sorted(macro["inputs"]))
        outputs = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()) if pin not in macro["inputs"])
        print(f"given: {name} {macro['name']} {inputs}, driving {outputs}")
    for pin in loose[:20]:
        print(f"floating: {pin} of a given cell")
    print(f"check_spares: {len(given)} cells given to an ECO from {len(given_groups)} groups, "
          f"{len(loose)} floating inputs on them")
    print(f"check_spares: {len(spares)} spare cells in {len(groups)} groups, {len(cells)} other cells, "
          f"farthest {nearest.max():.1f} um (limit {REACH_UM:g}), {len(far)} beyond")
    print(f"check_spares: spare area {spare_area:.0f} um2 of {cell_area:.0f} um2, {share:.2f}% "
          f"(allowed {SHARE_PCT[0]:g}% to {SHARE_PCT[1]:g}%), {len(floating)} untied inputs")

    faults = []
    if len(far):
        faults.append(f"{len(far)} cells beyond {REACH_UM:g} um"
                      + (f", {lost} of them reached only by given cells" if lost else ""))
    if not SHARE_PCT[0] <= share <= SHARE_PCT[1]:
        faults.append(f"spare share {share:.2f}%")
    if floating:
        faults.append(f"{len(floating)} untied spare inputs")
    if loose:
        faults.append(f"{len(loose)} floating inputs on given cells")
    if faults:
        fail(", ".join(faults))
    print("check_spares: PASS")


if __name__ == "__main__":
    main()
