#!/usr/bin/env python3
"""Spare-cell coverage and area on a placed DEF.

usage: check_spares.py DEF LEF...

Spare cells are the instances whose names start with spare_, written
spare_<group>_<cell> (spare_12_nand2 is a cell of group 12). Every other
standard-cell instance (LEF class CORE, without fill and decap) must have
its centre within 150 um of the centre of a spare cell. The spare cells must
cover 1.0% to 2.5% of the standard-cell area, spares included, and every
input of a spare cell must be on a net with a tie cell.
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


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        sys.exit(1)
    try:
        macros, _ = read_lef(sys.argv[2:])
        layout = read_def(sys.argv[1])
    except LayoutError as error:
        fail(str(error))

    spares, cells = [], []
    for component in layout["components"]:
        macro = macros.get(component["master"])
        if macro is None:
            fail(f"no LEF macro {component['master']} for {component['name']}")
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

    spare_area = sum(area for _, _, _, area, _ in spares)
    cell_area = spare_area + sum(area for _, _, _, area, _ in cells)
    share = 100.0 * spare_area / cell_area
    groups = {name[len(PREFIX):].split("_")[0] for name, _, _, _, _ in spares}

    for index in far[np.argsort(-nearest[far])][:20]:
        name, x, y, _, _ = cells[index]
        print(f"uncovered: {name} at ({x:.1f}, {y:.1f}) is {nearest[index]:.1f} um from the nearest spare")
    for pin in floating[:20]:
        print(f"untied: {pin}")
    print(f"check_spares: {len(spares)} spare cells in {len(groups)} groups, {len(cells)} other cells, "
          f"farthest {nearest.max():.1f} um (limit {REACH_UM:g}), {len(far)} beyond")
    print(f"check_spares: spare area {spare_area:.0f} um2 of {cell_area:.0f} um2, {share:.2f}% "
          f"(allowed {SHARE_PCT[0]:g}% to {SHARE_PCT[1]:g}%), {len(floating)} untied inputs")

    faults = []
    if len(far):
        faults.append(f"{len(far)} cells beyond {REACH_UM:g} um")
    if not SHARE_PCT[0] <= share <= SHARE_PCT[1]:
        faults.append(f"spare share {share:.2f}%")
    if floating:
        faults.append(f"{len(floating)} untied spare inputs")
    if faults:
        fail(", ".join(faults))
    print("check_spares: PASS")


if __name__ == "__main__":
    main()
